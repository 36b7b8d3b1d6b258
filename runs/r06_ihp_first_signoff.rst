.. ============================================================================
.. r06_ihp_first_signoff.rst
.. First whole sign-off run of the IHP level
.. ============================================================================

=====================================
r06 First whole sign-off run, IHP
=====================================

1 Run
=====

``signoff run signoff/nlc_sg13g2.toml`` was run whole on the routed database
and GDS of r05, in both modes at the slow, typical and fast corners.

2 Result
========

The verdict was::

   SIGNOFF FAIL nlc_sg13g2 (not signed off): 24 passed; failed: structure,
   slack, electrical, record; open: mutants

Among the 24 passed checks are drc, lvs, routing, antenna, grid, ir, power,
clocks, crossings, equiv, rtl, gatesim, coverage and bench. The figures the
run printed include::

   setup_slack_ns=-0.55673 hold_slack_ns=0 power_mw=78.721
   cell_area_um2=6.5074e+05 wire_length_um=1.6124e+06

The failures are given in the following table.

=========== ============================================================ ========================================
Check       Tool's line                                                  Cause
=========== ============================================================ ========================================
structure   16 unread inputs not listed: s_raw_tdata[0], [12] to [15]    By design: u takes the top 8 bits only
slack       setup/func/slow: -0.55673 ns, core.error_q[17] to            The correlator path of r02 to r05, 0.3 ns
            core.g_corr[0].u_correlator.acc_q[17]; 36 of 6312 miss       worse with sign-off extraction
electrical  slew: 3170 pins over, worst pair_q[0][10]/SCE 85.01 ns       scan_en is not buffered: the flow's SDC
            (at most 2.507)                                              holds it at 0, so repair skips the net
electrical  fanout: clkbuf_1_0_0_core.u_coef_update.leak_clk/X 16        Tree below one clock gate, against the
            (at most 8)                                                  kit's fanout limit of 8
record      runs/signoff.csv has no row for nlc_sg13g2                   First run
mutants     22 of 30 caught                                              Survivors unreachable in range
=========== ============================================================ ========================================

3 Fixes
=======

The unread inputs are listed under ``[[allow]]`` with their reason. The
run was repeated with ``--record`` to write ``runs/signoff.csv``. The other
items stand in ``signoff/pending``. The planned fixes are a flow SDC that
leaves ``scan_en`` free, so that repair buffers it and fixes hold on shift
paths, a fanout limit on the trees below clock gates, and shallower
correlator selects, or an ECO on the routed database.

4 Second run
============

The repeated run, with the unread inputs allowed and ``--record``, gave::

   SIGNOFF FAIL nlc_sg13g2 (not signed off): 25 passed; failed: slack,
   electrical; open: mutants

with the same slack and electrical figures. It started before the pending
rows for those two checks were written, so they show as failed rather than
open. Its figures are in ``runs/signoff.csv``.
