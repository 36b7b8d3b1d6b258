.. ============================================================================
.. r10_asap7_rebuild_eco.rst
.. ASAP7 level rebuilt from committed files, ECO and sign-off
.. ============================================================================

================================================
r10 ASAP7 rebuild, ECO and whole sign-off run
================================================

1 Run
=====

The ASAP7 level was rebuilt from synthesis to GDS by ``make
nlc_asap7-finish`` with the flow of commit a3a8413 (eight threads), in the
variant ``s2`` beside the sign-off run of r08, and the variant's folders
were then renamed ``base``. The flow now reads the flow SDC, which leaves
``scan_en`` free. ``make signoff-nlc_asap7`` then ran the sign-off
extraction, the ECO stage of commit fde2262, the whole sign-off run and
the own checks. The ECO was repeated with a larger margin (section 3).

The renamed folders hid one trap. The flow's ``klayout.lyt`` names its
technology LEF by a path relative to the variant, so the first GDS merge
after the rename lost its vias with only warnings (545,574 of
``Invalid via name``). The merge was stopped, the ``.lyt`` and GDS were
deleted, and the merge ran again clean before any check read the GDS.

2 Result
========

The stages are given in the following table. The slack before routing is
the flow's own estimate, after routing the flow's extraction, and in the
last rows the sign-off command's. Times are in ps.

======================================= ========== ========== ==========
Stage                                   Setup WNS  Setup TNS  Hold WNS
======================================= ========== ========== ==========
Detailed placement, ideal clocks        -4.51
Tree and repair, 1,874 hold buffers     +0.04      0          met
Global routing, 0 overflow, repaired    +0.15      0          met
Final, flow extraction                  -4.45
Sign-off extraction before the ECO      -4.451     -12.05     +5.24
Sign-off run after ECO 1 (margin 3)     -1.026     -1.026     met
======================================= ========== ========== ==========

Global routing left no overflow, and detailed routing took 58 minutes on
eight threads and ended with no violation. The flow's extraction and the
sign-off command's agree on this kit to a hundredth of a picosecond.

The first ECO found 13 endpoints under its margin of 3 ps and resized 8
cells, swapped pins on 2, added 68 hold buffers and one fanout buffer, and
routed 170 nets again. The whole sign-off run on its layout gave::

   SIGNOFF FAIL nlc_asap7 (not signed off): 25 passed; failed: slack,
   record; open: mutants

   fail setup/func/SS: -0.001026 ns (at least 0),
   core.u_raw_path.g_term[6].sign_delay_q[3][1]$_DFF_P_/QN to
   core.g_corr[6].u_correlator.acc_q[5]$_DFF_P_/D; 1 of 9576 endpoints miss

Electrical now passes (worst slew 0.312 ns at a scan-enable pin, against
0.32 ns), and so do drc, lvs, routing, grid, ir (0.43%), power (24.61 mW),
clocks (port registers 19.8 ps from the mean arrival, clock slew 52.8 ps
against 60 ps), coverage and the rest. The own checks all passed, with
7.5% of the cells in SLVT and every slice register on its site.

3 Fix
=====

The endpoint that missed was above the first ECO's margin in its own
view, and it lost about 5 ps when the changed nets and their neighbours
were routed again. The ECO margin on ASAP7 was raised to 10 ps, and the
ECO ran again from the same routed layout: it found 32 endpoints under
the margin and resized 20 cells, 14 of them by threshold voltage.
It also swapped pins on 2 cells, added 68 hold buffers and one fanout
buffer, and routed 216 nets again in 25 minutes with no violation. The
flow's extraction then read +6.26 ps.

4 Recorded run
==============

The whole run on the second ECO's layout, with ``--record``, gave::

   SIGNOFF OPEN nlc_asap7 (not signed off): 26 passed; open: mutants

   setup_slack_ns=0.006265 hold_slack_ns=0.006993 power_mw=24.611
   cell_area_um2=7179.3 wire_length_um=2.6633e+05

Some of the passed items are given in the following table.

==================== =====================================================
Item                 Tool's figure
==================== =====================================================
port_skew, clk       19.7 ps at SS, 223 port registers, mean arrival
                     253.5 ps (the locked limit is 47.15 ps, the
                     specification's target 30 ps)
port_skew, ring_clk  14.8 ps (at most 500), 244 port registers
clock slew           52.8 ps (at most 60) at TT
slew                 0.312 ns at a scan-enable pin (at most 0.32)
IR drop              0.42% on VDD, 0.43% on VSS (at most 2%)
power                24.61 mW on the workload run, TT
coverage             99.3% of lines, 96% of branches
drc                  258 rules, no marker outside the 14 stock-block rules
==================== =====================================================

The own checks passed again on this layout, with 7.6% of the cells in
SLVT. The mutants check stays open with the survivors of r08, listed in
``signoff/pending``. The kit has no antenna rules and no LVS deck, so
antenna was not applicable and lvs traced the GDS's metal to the cells'
pins.
