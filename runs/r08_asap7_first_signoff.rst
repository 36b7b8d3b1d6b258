.. ============================================================================
.. r08_asap7_first_signoff.rst
.. First whole sign-off run of the ASAP7 level
.. ============================================================================

=======================================
r08 First whole sign-off run, ASAP7
=======================================

1 Run
=====

``signoff run signoff/nlc_asap7.toml -j 6`` was run whole on the routed
database and GDS of r07 (variant ``k7``, copied to ``base``), in both modes
at the SS, TT and FF corners, with the flow of commit 20ae1ca. It took
about 18 minutes beside two flow runs.

2 Result
========

The verdict was::

   SIGNOFF FAIL nlc_asap7 (not signed off): 24 passed; failed: slack,
   electrical, record; open: mutants

Among the 24 passed checks are drc, lvs, routing, grid, ir, power, clocks,
crossings, equiv, rtl, gatesim, coverage, bench, sdc and exceptions. The
clocks check found the south-edge port registers within 30 ps of the mean
arrival, which r04 could only estimate with placement parasitics. The
figures the run printed include::

   synth_cells=51913 die_area_um2=11926 core_area_um2=11434
   cell_area_um2=7188.5 wire_length_um=2.6706e+05 power_mw=24.753
   setup_slack_ns=-0.000329 hold_slack_ns=0.005235

The failures are given in the following table.

=========== ============================================================ ========================================
Check       Tool's line                                                  Cause
=========== ============================================================ ========================================
slack       setup/func/SS: -0.000329 ns, core.u_raw_path.g_term[3].      The correlator sum of r07, 0.33 ps short
            sign_delay_q[3][1] to core.g_corr[3].u_correlator.acc_q[27]; as with the flow's extraction
            1 of 9576 endpoints miss
electrical  slew/func/SS: 4807 pins over; worst ...product_q[1][14]/SE   scan_en is not buffered: the flow's SDC
            95.28 ns (at most 0.32), the same in every mode and corner   held it at 0, so repair skipped the net
record      runs/signoff.csv has no row for nlc_asap7                    No recorded run of this level yet
mutants     23 of 30 caught, control 19 of 20                            Survivors unreachable in range (pending)
=========== ============================================================ ========================================

The ASAP7 kit has no antenna rules and no LVS deck, so antenna was not
applicable and lvs traced the GDS's metal to the cells' pins. The DRC deck
ran on 36 of the die's 128 windows, and 14,686 markers in 14 rules that
stock blocks also break were not judged.

3 Fixes
=======

Both failures have the causes seen on IHP in r06. The flow now reads
``constraints/nlc_asap7_flow.sdc``, which leaves ``scan_en`` free, and the
ECO stage repairs the routed layout with the sign-off parasitics at a
setup margin of 3 ps. The level is rebuilt with both (r10). This run was
not recorded in ``runs/signoff.csv``, since its layout is replaced.
