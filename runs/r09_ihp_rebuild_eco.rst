.. ============================================================================
.. r09_ihp_rebuild_eco.rst
.. IHP level rebuilt from committed files, ECO and sign-off
.. ============================================================================

==============================================
r09 IHP rebuild, ECO and whole sign-off run
==============================================

1 Run
=====

The IHP level was rebuilt from synthesis to GDS by ``make
nlc_sg13g2-finish`` with the flow of commit a3a8413 (variant ``base``, four
threads). ``make signoff-nlc_sg13g2`` then ran the sign-off extraction, the
ECO stage of commit fde2262 (variant ``eco``), the whole sign-off run and
the project's own checks. Against r05 and r06 the
flow had four changes:

* the flow SDC leaves ``scan_en`` free, so repair buffers it,
* the via resistances follow the technology LEF (20 ohm for Via1 to Via4,
  against the platform's 2 ohm),
* repair aims 0.2 ns above zero before routing,
* the ECO repairs the routed layout with the sign-off parasitics.

The synthesized netlist is the one of r03 (39,501 logic cells).

2 Result
========

The stages are given in the following table. The slack before routing is
the flow's own estimate, after routing the flow's extraction, and in the
last two rows the sign-off command's.

======================================= ========== ========== ==========
Stage                                   Setup WNS  Setup TNS  Hold WNS
======================================= ========== ========== ==========
Detailed placement, ideal clocks        -0.35 ns   -3.99 ns
Tree and repair, margin 0.2 ns          +0.197 ns  0          met
Global routing, 0 overflow              +0.11 ns   0          met
Final, flow extraction                  +0.08 ns   0          met
Sign-off extraction before the ECO      -0.204 ns  -0.774 ns  +0.040 ns
Sign-off run after the ECO              +0.031 ns  0          +0.056 ns
======================================= ========== ========== ==========

Global routing left no overflow (Metal2 61%, Metal3 57%), and detailed
routing ended with no violation after one round of antenna repair. The
flow took 52 minutes.

The ECO read the sign-off SPEF of both corners and found 14 endpoints
under its margin of 0.03 ns::

   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 2 buffers.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 5 cells added, 25 nets to route again

Its detailed routing took 9 minutes, and a second one after one antenna
repair took 8.

The whole sign-off run on the ECO's layout gave::

   SIGNOFF FAIL nlc_sg13g2 (not signed off): 25 passed; failed: slack,
   electrical, record; open: mutants

Slack and electrical failed only because the pending rows of r06 had
nothing left to hold (``nothing fails under the pending row ...: remove
the row``): setup is +0.0307 ns, hold +0.0561 ns, and no slew, load or
fanout limit is broken. The rows were removed, and the run was repeated
with ``--record`` (section 4). The project's own checks all passed::

   PASS  floorplan_placed
   PASS  floorplan_final    slices 704 registers, farthest 0.00 um
   PASS  scan_shift
   PASS  four_state
   PASS  faults

3 Notes
=======

The flow's extraction still reads about 0.28 ns better than the sign-off
command's on the same layout (+0.08 against -0.204 ns), although both use
the kit's OpenRCX rules. The ECO closes that gap, so the cause was left
open. The tree builder left no clock buffer over 8 sinks this time, so the
split of the tree step added none. The mutant survivors are those of r06.

4 Recorded run
==============

With the stale rows removed, the whole run was repeated on the same layout
with ``--record``, which wrote ``runs/signoff.csv``::

   SIGNOFF OPEN nlc_sg13g2 (not signed off): 27 passed; open: mutants

   setup_slack_ns=0.030659 hold_slack_ns=0.056111 power_mw=78.822
   cell_area_um2=6.5662e+05 wire_length_um=1.6267e+06

Some of the passed items are given in the following table.

==================== =====================================================
Item                 Tool's figure
==================== =====================================================
port_skew, clk       0.121 ns (at most 0.3) at the slow corner, 177 port
                     registers, mean arrival 1.804 ns
port_skew, ring_clk  0.030 ns (at most 0.4), 191 port registers
clock slew           77.4 ps (at most 150) at the typical corner
IR drop              0.142% on VSS, 0.165% on VDD (at most 3%)
power                78.82 mW on the workload run, typical corner
coverage             99.3% of lines, 96% of branches
drc                  862 KLayout rules, no marker
==================== =====================================================

The IR figure uses every TopMetal1 pin shape as a feed, as a block's supply
pins are, and a chip-level figure needs the real bumps. The mutants check
stays open with the survivors of r06, listed in ``signoff/pending``.
