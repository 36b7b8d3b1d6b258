.. ============================================================================
.. r05_ihp_route.rst
.. Routing and GDS of the IHP level
.. ============================================================================

==================================
r05 IHP routing and GDS
==================================

1 Run
=====

The IHP level of r04 (variant ``k4n``) was taken through global routing
with repair, antenna repair, detailed routing, fill and the GDS stream. Its
placement resizing ran under the platform's one-footprint rule, which the
committed flow lifts from the start (r04), so a rebuild from the committed
files differs in its placed cells.

2 Result
========

Global routing left no overflow on any layer::

   Metal2           90768         54272           59.79%             0 /  0 /  0
   Metal3          159165         88311           55.48%             0 /  0 /  0
   Total           737793        222459           30.15%             0 /  0 /  0

Repair at global routing reached -0.076 ns of setup slack (TNS -0.18 ns)
with hold met. Detailed routing converged to no violations::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 0 violations.

From ``6_finish.rpt``, with the flow's own extraction::

   tns max -0.70
   wns max -0.25

The worst path runs from a sign delay register of the raw path to a
correlator sum, as in r02::

   Startpoint: core.u_raw_path.g_term[0].sign_delay_q[3][1]
   Endpoint: core.g_corr[0].u_correlator.acc_q[17]

The figures are given in the following table.

================= ========== ========== ========== ===========
Stage             Setup WNS  Setup TNS  Hold WNS   Violations
================= ========== ========== ========== ===========
Global routing    -0.076 ns  -0.18 ns   +0.052 ns  0 overflow
Final             -0.250 ns  -0.70 ns   +0.045 ns  0 (router)
================= ========== ========== ========== ===========

The final slack lies within 5% of the period (0.29 ns). The design has
46,218 instances without fill, 65% of the core, and 1,612 mm of signal
wire. The picture ``r05_nlc_sg13g2_final.png`` shows the final database
with the slice-row registers highlighted.

3 Next
======

The whole sign-off run on this database decides timing with its own
extraction, the grid, IR drop, DRC and LVS. The correlator path needs about
0.25 ns more, either from an ECO or from the sign and saturation selects.
