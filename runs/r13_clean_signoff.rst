.. ============================================================================
.. r13_clean_signoff.rst
.. One make signoff of both levels from a clean checkout
.. ============================================================================

=============================================
r13 Clean make signoff of both levels
=============================================

1 Run
=====

Both levels were built from a fresh clone of commit ece276e, with
``build/`` linked to an empty folder under /var/cache, by one invocation::

   make -k -j2 signoff

It ran the flow of each level to GDS, the sign-off extraction, the ECO, the
whole ``signoff run --record`` and the own checks. It started at 10:55:05
UTC and ended after 4,782 s (1 h 20 min) with exit status 2. The flow ran
at 8 threads on ASAP7 and 4 on IHP, and each sign-off run at 6 jobs.

A first attempt at commit fcae76c stopped at the IHP tree step (section 5).
It was ended, the cause was fixed in commit 89fbd73, and the run above was
started from a new clone.

The verdicts are given in the following table.

========== ===================================================== ==============
Level      Result                                                Own checks
========== ===================================================== ==============
nlc_asap7  ECO stopped in detailed routing (DRT-1231), no sign-off  not run
           run
nlc_sg13g2 SIGNOFF FAIL, 25 passed; failed: slack; open: mutants   PASS (5 of 5)
========== ===================================================== ==============

The IHP line of ``build/checks/nlc_sg13g2/signoff.log`` reads::

   SIGNOFF FAIL nlc_sg13g2 (not signed off): 25 passed; failed: slack;
   open: mutants; not applicable: lock, frozen, macros, rebuilt, levels,
   faults, record

Neither level is signed off by this run. Its IHP figures are in
``runs/signoff.csv``.

2 IHP level
===========

The flow's final report now reads the sign-off extraction's capacitance at
each corner (run r11), and its routed slack predicts sign-off. The final
report of the routed layout gave -0.0790 ns, and the ECO's first timing
with the sign-off SPEF gave -0.079 ns, where r09 had +0.081 against
-0.204 ns.

The ECO did not close the last paths. Its setup repair started at
-0.079 ns with two endpoints, reached -0.033 ns, and then accepted moves
that left -0.187 ns on the estimated nets (7 buffers removed, 2 resized,
2 inserted)::

      19* |  7 |  2 |  2 |  0 |  6 | -0.0% |  -0.033 | ... | core.g_corr\[2\]...acc_q\[1\]
    final |  7 |  2 |  2 |  0 |  6 | -0.0% |  -0.187 | ... | core.g_corr\[2\]...acc_q\[1\]
   [WARNING RSZ-0062] Unable to repair all setup violations.

After routing, sign-off read one endpoint short at the slow corner::

   setup/func/slow_1p08V_125C fail -0.062509 ns (at least 0),
     core.u_raw_path.g_term[3].sign_delay_q[3][1]$_DFF_P_/Q to
     core.g_corr[3].u_correlator.acc_q[12]$_DFF_P_/D; 1 of 6312 endpoints miss

The removal of buffers by the ECO's repair is the next thing to change
(``-skip_buffer_removal``, or a margin of the ECO's own). The other checks
gave the figures in the following table.

=============================== ============== ==============
Figure                          r09            r13
=============================== ============== ==============
Setup, slow, func               +0.0307 ns     -0.0625 ns
Hold, fast, func                +0.0561 ns     +0.0552 ns
Power, workload                 78.82 mW       79.52 mW
Static IR drop                  0.16%          0.150%
Port registers from mean, clk   121 ps         112 ps
Logic cells                     39,501         39,500
Placed cells                    46,845         47,625
Wire length                     1.627 m        1.648 m
Mutants caught                  22 of 30       22 of 30
=============================== ============== ==============

The slack of every mode and corner after the ECO is given in the
following table, in ns.

========== ================= ========= =========
Mode       Corner            Setup     Hold
========== ================= ========= =========
func       slow_1p08V_125C   -0.0625   +0.2127
func       typ_1p20V_25C     +1.806    +0.1246
func       fast_1p32V_m40C   +2.101    +0.0552
shift      slow_1p08V_125C   +3.752    +0.2128
shift      typ_1p20V_25C     +4.552    +0.1245
shift      fast_1p32V_m40C   +5.003    +0.0552
========== ================= ========= =========

3 ASAP7 level
=============

The flow reached GDS. Detailed routing took 49 min 51 s, and the final
report gave setup -1.885 ps and hold +2.13 ps with 54,338 instances. The
ECO's repair with the sign-off SPEF resized 17 cells (14 by threshold
voltage) to +11.0 ps on estimated nets and added 24 hold buffers. Its
detailed routing then stopped two minutes in::

   [ERROR DRT-1231] Pin core.u_raw_path.u_basis_gen.g_product\[1\].product_q\[2\]\[15\]$_DFF_P_/SE
     does not have access point

The pin belongs to a flop that the ECO did not change, beside the cells it
resized or placed. The router gives up on a pin that an ECO's new cell has
blocked, and the ECO script has no retry that clears such a net's wires
and routes again. Without an ECO database, the whole sign-off run and the
own checks of this level did not run. The last recorded ASAP7 run stays
r10.

4 Hold buffers on ASAP7
=======================

The scan chains are now stitched one clock net at a time (commit 703c2bf).
The hold buffers of each routed layout were classified by
``scripts/reports/hold_buffers.tcl``, which traces each chain of buffers
named ``hold*`` to its driver and its sinks. The counts are given in the
following table.

============================== ==================== ==================
Paths served                   r10, after the ECO   r13, flow final
============================== ==================== ==================
Scan stitches (SI, SE)         1,596                89
Scan stitches and core paths   141                  0
Scan inputs                    23                   19
Stream inputs                  200                  207
Core paths                     148                  176
Total                          2,108                491
============================== ==================== ==================

In r10, chains ordered by location hopped between ungated leaves and
clock-gate branches that arrive about 30 ps later (for example
``core.error_q[60]`` at 134.4 ps to ``closing_step_q[16]`` at 167.5 ps on
the coefficient gate, with a clock-to-Q of 29.5 ps, at the fast corner).
The stream-input buffers come from the input budget, whose minimum delay
of 0 counts from the mean clock arrival while band A registers lie up to
20 ps later. The worst hold path of r10 at every corner is of this kind
(``s_raw_tdata[6]`` to ``core.u_raw_path.sample_q[2]``).

5 First attempt
===============

At commit fcae76c the IHP tree step stopped::

   [WARNING DPL-0005] Overlap check failed (1).
    core.g_corr\[3\].u_correlator.acc_q\[28\]$_DFF_P_ (sg13g2_sdfrbpq_1) overlaps
    core.g_corr\[1\].u_correlator.acc_q\[28\]$_DFF_P_ (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

The slice registers are placed FIRM and abut. With the capacitance scaled
by corner, repair widened one of them into its neighbour, and the detailed
placer moves no FIRM cell. Commit 89fbd73 sets them PLACED ahead of that
legalization. On the same placed database the step then passed, and the
farthest slice register lay 0.48 um from its site.

6 Not done
==========

The ASAP7 ECO, its whole sign-off run and own checks, and a second IHP ECO
were not run in this session. ``make handoff`` was not run on this run's
databases.

7 ECO attempts after the run
============================

The ECO was run again on this run's routed layouts, in the same checkout,
after each change to the ECO stage. The flow up to GDS and the sign-off
extraction were reused. The attempts are given in the following table.

========== ========= ==================================== ==============================
Level      Commit    Change                               Result
========== ========= ==================================== ==============================
nlc_sg13g2 39e30a8   Setup repair without buffer removal  Repair reached -0.130 ns on
                     and last gasp                        estimated nets (a pin swap).
                                                          Whole run SIGNOFF OPEN with
                                                          slack and mutants open, setup
                                                          -0.0633 ns (2 endpoints,
                                                          -0.113 ns in all), hold
                                                          +0.0553 ns, own checks PASS
nlc_asap7  39e30a8   Wires cleared within 2 um of every   DRT-1231 on the same SE pin,
                     changed cell (5,803 nets), clock     also on the second attempt
                     nets aside
nlc_asap7  16fa6d4   New and resized cells padded by one  DRT-1231 on the same pin
                     site (taken out again in b83c67c)
nlc_asap7  4d0a8b8   Registers dont_touch during setup    Setup +10.1 ps on estimated
                     repair                               nets, then DRT-1231 on the
                                                          same pin, twice
========== ========= ==================================== ==============================

The flop ``g_product[1].product_q[2][15]`` keeps its cell
(SDFHx1_ASAP7_75t_L at 62.64, 48.06 um) in the last attempt, and its
neighbours' wires were cleared, so neither its cell nor the wires around
it cause the error. Its SE pin is on ``scan_en``, which the ECO's
repair_design buffers (2 buffers in 1 net). That, or pin access data kept
in the routed database, is the next cause to examine. The IHP repair
judges moves with estimated parasitics on the nets it touches and the
sign-off SPEF elsewhere, and accepted moves that read worse. The last
attempt was ended by hand after its second stop.
