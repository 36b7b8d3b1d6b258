.. ============================================================================
.. r02_placement.rst
.. Placement of both levels at the chosen K
.. ============================================================================

==================================
r02 Placement at K = 7 and K = 4
==================================

1 Run
=====

Both levels were taken through the floorplan, scan swap, slice-row
placement, global placement with scan stitching, resizing and detailed
placement (variants ``k7`` and ``k4``). Timing is at the slow corner with
ideal clocks.

2 Result
========

From ``3_detailed_place.rpt`` of the ASAP7 level::

   tns max 0.00
   wns max 0.00
   worst slack max 4.83

From the same report of the IHP level::

   tns max -49.86
   wns max -0.95

The ASAP7 level meets its period at placement. The IHP level misses by
0.95 ns, against the aim of 0.29 ns (5% of the period).

3 Diagnosis
===========

The worst IHP path runs from a sign delay register of the raw path to a
correlator sum, through 36 stages::

   Startpoint: core.u_raw_path.g_term[2].sign_delay_q[3][0]
   Endpoint: core.g_corr[2].u_correlator.acc_q[30]

Most of them are a chain of two-input NAND gates, one pair per bit, which is
a ripple carry. Yosys maps the adders to parallel-prefix trees, but its
``synth`` command runs a fast ABC pass before the flow's own mapping, and on
IHP that pass turned the trees into ripple chains. The ASAP7 flow already
leaves this pass out.

4 Fix
=====

The IHP level is synthesized with ``SYNTH_ARGS = -noabc`` (r03).
