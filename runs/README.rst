.. ============================================================================
.. README.rst
.. Run table of both levels
.. ============================================================================

==================
Megrez-NLC Runs
==================

1 Run table
===========

Each run that decided something is listed in the following table, newest
last. Slack is at the slow corner in the ``func`` mode with scan flip-flops,
clock gates, 5% derates and the specified uncertainty in. Before the tree the
clocks are ideal. Hold is at the fast corner. Cells are all instances,
buffers included, except at synthesis, where the logic cells leave buffers
and ties out. Overflow and DRC count are blank where the run did not reach
global or detailed routing. The record of each run is in the file named in
the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, K, variant
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area um2
     - Cells
   * - r01
     - nlc_asap7, 10
     - synthesis
     -
     -
     -
     -
     -
     - 8,950.5
     - 71,845 (67,694 logic)
   * - r01
     - nlc_sg13g2, 6
     - synthesis
     -
     -
     -
     -
     -
     - 1,115,613
     - 91,587 (44,335 logic)
   * - r02
     - nlc_asap7, 7, k7
     - detailed placement
     - +4.8 ps
     - 0
     - -0.3 ps
     -
     -
     - 6,865
     - 52,585 (48,929 logic at synthesis)
   * - r02
     - nlc_sg13g2, 4, k4
     - detailed placement
     - -0.951 ns
     - -49.86 ns
     - +0.084 ns
     -
     -
     - 527,987
     - 38,669 (31,686 logic at synthesis)
   * - r03
     - nlc_sg13g2, 4, k4n (no early ABC pass)
     - detailed placement
     - -0.761 ns
     - -8.06 ns
     - +0.084 ns
     -
     -
     - 595,909
     - 44,710 (39,501 logic at synthesis)
   * - r04
     - nlc_asap7, 7, k7
     - clock tree and repair
     - +0.2 ps
     - 0
     - met, 2,202 hold buffers
     -
     -
     -
     - 53,601 before repair
   * - r04
     - nlc_sg13g2, 4, k4 (free sizing)
     - clock tree and repair
     - -0.744 ns
     - -70.6 ns
     - met
     -
     -
     -
     - 39,912 before repair
   * - r04
     - nlc_sg13g2, 4, k4n (free sizing)
     - clock tree and repair
     - -0.005 ns
     - -0.0 ns
     - met
     -
     -
     -
     - 45,989 before repair
   * - r05
     - nlc_sg13g2, 4, k4n
     - global routing
     - -0.076 ns
     - -0.18 ns
     - +0.052 ns
     - 0
     -
     -
     -
   * - r05
     - nlc_sg13g2, 4, k4n
     - final, GDS
     - -0.250 ns
     - -0.70 ns
     - +0.045 ns
     - 0
     - 0 (router)
     - 650,742
     - 46,218 without fill
   * - r06
     - nlc_sg13g2, 4, k4n
     - whole sign-off run
     - -0.557 ns
     - 36 endpoints, -6.71 ns
     - +0.045 ns
     - 0
     - 0 (drc, lvs pass)
     - 650,742
     - 46,218 placed, 39,500 logic
   * - r07
     - nlc_asap7, 7, k7
     - global routing
     - -1.5 ps
     - -5.2 ps
     - +10.0 ps
     - 0
     -
     -
     -
   * - r07
     - nlc_asap7, 7, k7
     - final, GDS
     - -0.33 ps
     - -0.33 ps
     - +4.3 ps
     - 0
     - 0 (router)
     - 7,229
     - 56,166 without fill
   * - r08
     - nlc_asap7, 7, k7
     - whole sign-off run
     - -0.33 ps
     - 1 endpoint, -0.33 ps
     - +5.2 ps
     - 0
     - 0 (drc, lvs pass)
     - 7,188.5
     - 51,913 at synthesis
   * - r09
     - nlc_sg13g2, 4, base
     - detailed placement
     - -0.35 ns
     - -3.99 ns
     -
     -
     -
     -
     -
   * - r09
     - nlc_sg13g2, 4, base
     - global routing
     - +0.11 ns
     - 0
     - met
     - 0
     -
     -
     -
   * - r09
     - nlc_sg13g2, 4, base
     - final, sign-off extraction
     - -0.204 ns
     - -0.774 ns
     - +0.040 ns
     - 0
     - 0 (router)
     -
     -
   * - r09
     - nlc_sg13g2, 4, eco
     - ECO, whole sign-off run
     - +0.031 ns
     - 0
     - +0.056 ns
     - 0
     - 0 (drc, lvs pass)
     - 656,622
     - 80,653 at synthesis, 39,501 logic
   * - r10
     - nlc_asap7, 7, base
     - detailed placement
     - -4.51 ps
     -
     -
     -
     -
     -
     -
   * - r10
     - nlc_asap7, 7, base
     - final, sign-off extraction
     - -4.45 ps
     - -12.05 ps
     - +5.24 ps
     - 0
     - 0 (router)
     -
     -
   * - r10
     - nlc_asap7, 7, eco (margin 3 ps)
     - ECO, whole sign-off run
     - -1.03 ps
     - 1 endpoint, -1.03 ps
     - met
     - 0
     - 0 (drc, lvs pass)
     - 7,179.2
     -
   * - r10
     - nlc_asap7, 7, eco (margin 10 ps)
     - ECO, whole sign-off run
     - +6.27 ps
     - 0
     - +6.99 ps
     - 0
     - 0 (drc, lvs pass)
     - 7,179.3
     - 51,913 at synthesis, 48,929 logic
   * - r11
     - nlc_sg13g2, 4, base of r09
     - final report against sign-off extraction
     - -0.204 ns (was +0.081)
     - -0.774 ns
     - +0.027 ns
     -
     -
     -
     -
   * - r12
     - nlc_asap7, 7 and nlc_sg13g2, 4, RTL
     - function checks, mutants
     - 23 and 22 of 30 caught, unchanged
     -
     -
     -
     -
     -
     -
   * - r13
     - nlc_sg13g2, 4, base, clean checkout
     - ECO, whole sign-off run (SIGNOFF FAIL)
     - -0.0625 ns
     - 1 endpoint
     - +0.0552 ns
     - 0
     - 0 (drc, lvs pass)
     - 666,126
     - 47,625
   * - r13
     - nlc_asap7, 7, base, clean checkout
     - final; ECO stopped at DRT-1231
     - -1.89 ps (flow)
     -
     - +2.13 ps (flow)
     - 0
     -
     -
     - 54,338
   * - r14
     - nlc_sg13g2, 4, base, clean checkout
     - ECO, whole sign-off run (SIGNOFF FAIL on a stale pending row)
     - +0.0668 ns
     - 0
     - +0.0514 ns
     - 0
     - 0 (drc, lvs pass)
     - 664,996
     - 47,562
   * - r14
     - nlc_asap7, 7, base, clean checkout
     - ECO, whole sign-off run (SIGNOFF OPEN, mutants)
     - +1.63 ps
     - 0
     - +8.37 ps
     - 0
     - 0 (drc, lvs pass)
     - 7,058.6
     - 52,968
   * - r15
     - nlc_asap7, 7 and nlc_sg13g2, 4, base, clean checkout
     - ECO, whole sign-off run (SIGNOFF OPEN on both, mutants)
     - +1.63 ps, +0.0668 ns (as r14)
     - 0
     - +8.37 ps, +0.0514 ns
     - 0
     - 0 (drc, lvs pass)
     - as r14
     - as r14
   * - r16
     - nlc_asap7, 7 and nlc_sg13g2, 4, base, clean checkout
     - ECO, whole sign-off run (SIGNOFF OPEN on both, mutants), hand-off views (read-back: ASAP7 pass, IHP fails on ring_capture setup)
     - +1.63 ps, +0.0668 ns (as r14)
     - 0
     - +8.37 ps, +0.0514 ns
     - 0
     - 0 (drc, lvs pass)
     - as r14
     - as r14
   * - r17
     - nlc_asap7, 7 and nlc_sg13g2, 4, base, clean checkout; then eco1
     - 1.0 rebuilt to the whole sign-off run (as r16); ECO 1 on both levels, whole sign-off runs (SIGNOFF OPEN on both), hand-off of 1.1
     - 1.0 as r16; eco1 +6.95 ps, +0.0319 ns
     - 0
     - eco1 +7.02 ps, +0.0511 ns
     - not read
     - 0 (drc, lvs pass)
     - eco1 7,104.7, 666,752
     - eco1 53,443, 47,731 placed
   * - r18
     - nlc_asap7, 7 and nlc_sg13g2, 4, base, clean checkout; then eco1
     - 1.0 rebuilt to the whole sign-off run (as r16); ECO 1 on both levels with the threshold-swap second round on ASAP7, whole sign-off runs (SIGNOFF OPEN on both), hand-off of 1.1
     - 1.0 as r16; eco1 +10.4 ps, +0.0319 ns
     - 0
     - eco1 +8.39 ps, +0.0511 ns
     - not read
     - 0 (drc, lvs pass)
     - eco1 7,105.3, 666,752
     - eco1 53,455, 47,731 placed
   * - r19
     - nlc_asap7, 7, eco1_held (development, no release)
     - first round of ECO 1 routed with every untouched wire held but for 87 blockers; frozen and routing checks only (routing FAIL, 138 corner-spacing violations)
     -
     -
     -
     - not read
     - 138 (sign-off routing check)
     - not read
     - not read
