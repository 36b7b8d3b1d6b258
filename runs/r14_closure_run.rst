.. ============================================================================
.. r14_closure_run.rst
.. Clean make signoff of both levels after the chain and ECO fixes
.. ============================================================================

=====================================================
r14 Clean make signoff after the chain and ECO fixes
=====================================================

1 Run
=====

Both levels were built from a fresh clone of commit 9771b3c, placed beside
the project so that the lock was compared, with ``build/`` linked to an
empty folder under /var/cache, by one invocation::

   make -k -j2 signoff

It ran the flow of each level to GDS, the sign-off extraction, the ECO, the
whole ``signoff run --record`` and the own checks. It started at 16:05:00
UTC and ended after 9,692 s (2 h 42 min) with exit status 2, since neither
level reached SIGNOFF PASS. The flow ran at 8 threads on ASAP7 and 4 on
IHP, and each sign-off run at 6 jobs. For part of the run a CI check and
ECO experiments on the r13 databases ran beside it.

The verdicts are given in the following table.

========== ======================================================= ==============
Level      Result                                                  Own checks
========== ======================================================= ==============
nlc_asap7  SIGNOFF OPEN, 26 passed; open: mutants                  PASS (5 of 5)
nlc_sg13g2 SIGNOFF FAIL, 26 passed; failed: slack (a stale pending PASS (5 of 5)
           row); open: mutants
========== ======================================================= ==============

The two lines of ``build/checks/LEVEL/signoff.log`` read::

   SIGNOFF OPEN nlc_asap7 (not signed off): 26 passed; open: mutants;
   not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL nlc_sg13g2 (not signed off): 26 passed; failed: slack;
   open: mutants; not applicable: frozen, macros, rebuilt, levels, faults,
   record

Every one of the 30 slack items of the IHP level passed. The one failing
item was the pending row that r13 had left for IHP setup::

   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending
   row nlc_sg13g2:slack:setup/func/slow_1p08V_125C: remove the row

The row was removed in commit c40925a, and run r15 repeats the whole run
from a clean clone of that commit. Neither level is signed off, since the
mutants stay open on both (section 6). The figures of this run are in
``runs/signoff.csv``.

2 Causes fixed before the run
=============================

2.1 IHP: chains of repair buffers
---------------------------------

The worst IHP endpoint of r13 (-0.063 ns at sign-off) sat behind 23
single-load buffers named ``rebuffer*`` in series, about 2.8 ns of delay on
a side branch between ``_118202_`` and ``_130745_``. The tree step's setup
repair had strung them, one each pass. ``flow/scripts/rebuffer_chains.tcl``
finds runs of four or more such buffers, each driving one load, and removes
them. The tree step and a new POST_GLOBAL_ROUTE_TCL (``grt_chains.tcl``,
IHP only, since ASAP7's r13 databases had no chain) repair again after the
removal, and the ECO does the same. On r13's databases:

================================ ============================ ===========
Database                         Chains removed               Slack, ns
================================ ============================ ===========
After the tree (placement est.)  3 chains, 50 buffers         -0.653 to +0.198
After global route               4 chains in 3 rounds         -0.269 to +0.140
================================ ============================ ===========

In this run the tree step removed 3 chains (50 buffers, longest 23) and the
global-route hook 29 buffers in 3 rounds, and the IHP slack at global route
was +0.140 ns (r13: -0.269 ns). The ECO found one chain of 6 buffers that
its own repair had strung and removed it.

2.2 ASAP7: a pin without access point in the ECO
------------------------------------------------

The ECO's detailed routing stopped in r13 at DRT-1231 on the SE pin of
``core.u_raw_path.u_basis_gen.g_product[1].product_q[2][15]``, a flop that
the ECO neither changed nor moved; the nearest changed cell was 33 um away.
Each attempt was run on r13's routed database:

=================================================== =========================
Attempt                                             Result
=================================================== =========================
Wires cleared within 2 um of changed cells (r13)    DRT-1231, same pin
Fresh pin access (``pin_access``) before routing    DRT-1231, same pin
                                                    (no pin without access
                                                    point in pin access)
Wire of that pin's net (``net7724``, scan enable)   routed, 0 violations
cleared, routing run again
=================================================== =========================

The ECO now keeps the router's messages (``tee -variable``), clears the net
of each pin named by DRT-1231 and routes again, at most five times, and
stops with an error if no pin is named or the instance is unknown; both
were seen to fail on bad input. The wire clearing around changed cells and
the registers' dont_touch, which rested on a wrong cause, were removed.
In this run the ECO stopped once at the same pin, cleared ``net7724`` and
routed clean in 1,982 s.

3 IHP level
===========

The flow's stages read as follows (worst setup and hold, ns; the tree
step's figure is from the step's own report before the hook's repair).

========================= ========= ========
Stage                     Setup     Hold
========================= ========= ========
Tree, after repair        +0.204    +0.050
Global route, after hook  +0.140    +0.050
Final report (routed)     -0.118    +0.047
ECO final report          +0.0668   +0.0514
Sign-off                  +0.0668   +0.0514
========================= ========= ========

The routed slack fell 0.26 ns below the global-route estimate on one net:
``_120780_`` (sg13g2_o21ai_1) drives a buffer 216 um away in the same row,
estimated at 0.023 pF and extracted at 0.059 pF, with a slew of 0.91 ns,
on the way to ``core.u_coef_update.dump_q[2][3]``. The ECO resized 6
cells up, swapped pins on 5 and inserted one buffer, and its final report
equals sign-off to the last digit. The ECO's repair_design also buffered
the three nets over the fanout limit of 8 that the chain removal had left
(a flop's Q with 15 loads, and two with 9).

The ECO's final report and the sign-off extraction agree, as r11 set out.
Sign-off read no slew, load or fanout miss.

4 ASAP7 level
=============

========================== ========= ========
Stage                      Setup ps  Hold ps
========================== ========= ========
Tree, after repair         +0.127    +10.02
Global route, after repair +0.081    +10.02
Final report (routed)      -1.885    +2.13
ECO final report           +1.633    +6.54
Sign-off                   +1.633    +8.374
========================== ========= ========

The flow up to the final report equals r13 exactly (same thread count and
inputs). The ECO buffered one slew miss (2 buffers on one net), resized 17
cells (14 by threshold voltage, 3 up), swapped one pin pair and added 24
hold buffers, 26 cells and 121 nets in all. Detailed routing took 61 min 43 s
in the flow and 33 min in the ECO.

5 Slack by mode and corner
==========================

The slack of every mode and corner after the ECO, from ``report.json``, is
given in the following tables.

``nlc_asap7``, in ps:

========== ======== ========= =========
Mode       Corner   Setup     Hold
========== ======== ========= =========
func       SS       +1.633    +19.93
func       TT       +247.3    +12.83
func       FF       +311.5    +8.374
shift      SS       +726.2    +19.93
shift      TT       +789.9    +12.83
shift      FF       +825.0    +8.374
========== ======== ========= =========

``nlc_sg13g2``, in ns:

========== ================= ========= =========
Mode       Corner            Setup     Hold
========== ================= ========= =========
func       slow_1p08V_125C   +0.0668   +0.2235
func       typ_1p20V_25C     +1.801    +0.1254
func       fast_1p32V_m40C   +2.107    +0.0514
shift      slow_1p08V_125C   +3.757    +0.2237
shift      typ_1p20V_25C     +4.555    +0.1253
shift      fast_1p32V_m40C   +5.005    +0.0514
========== ================= ========= =========

Other figures of the run:

=============================== ============== ==============
Figure                          nlc_asap7      nlc_sg13g2
=============================== ============== ==============
Power, workload                 24.36 mW       79.40 mW
Static IR drop                  0.513%         0.148%
Port registers from mean, clk   13.4 ps        0.115 ns
Clock skew                      36.3 ps        0.227 ns
Mean clock arrival, slow        252.5 ps       1.770 ns
Logic cells                     48,929         39,500
Placed cells                    52,968         47,562
Cell area                       7,058.6 um2    664,996 um2
Utilization                     62.1%          66.5%
Wire length                     0.271 m        1.647 m
DRC, LVS, antennas              clean          clean
Mutants caught                  23 of 30       22 of 30
Coverage, lines and branches    99.3%, 96%     99.3%, 96%
=============================== ============== ==============

6 Mutants
=========

Unchanged from r12 and r13: 23 of 30 on ASAP7 and 22 of 30 on IHP against
a bar of 85% (26 of 30). The pending rows give the three attempts and the
bound that limits them. Both levels are therefore not signed off.

7 Hold buffers on ASAP7
=======================

``scripts/reports/hold_buffers.tcl`` on the ECO's final database
classified the buffers named ``hold*``:

============================== ==================== =============
Paths served                   r10, after the ECO   r14, after the ECO
============================== ==================== =============
Scan stitches                  1,596                100
Scan stitches and core paths   141                  0
Scan inputs                    23                   19
Stream inputs                  200                  207
Core paths                     148                  189
Total                          2,108                515
============================== ==================== =============

Of the 189 counted as core paths, 92 hang behind a port's input buffer
(``input*``), so they serve stream inputs too, and 97 are behind core
registers. The stream-input buffers follow from the input budget, whose
minimum delay of 0 counts from the mean clock arrival while band A
registers lie up to 20 ps later. No change was made for them.

8 Hand-off views
================

``make handoff`` was run on this run's databases in the same checkout, one
level at a time, after the run.

- ``nlc_asap7``: HANDOFF READBACK PASS. Largest gaps against tolerance:
  slow setup 39.5 of 49.2 ps (ring_shift), slow hold 42.9 of 49.1 ps
  (s_raw_tvalid), fast setup 28.3 of 30.7 ps, fast hold 15.1 of 20.0 ps.
- ``nlc_sg13g2``: HANDOFF READBACK FAIL on slow-corner hold in both modes.
  At ``s_raw_tdata[5]`` the model gives +1.339 ns and the flat run +1.057
  ns, a gap of 0.282 ns against the stated tolerance of 0.270 ns. The
  other items passed.

The IHP miss was traced by timing the port in the flat layout and in the
model. The model's hold arc of that input (0.2525 ns, falling) is 0.197 ns
below the flat path's derated equivalent: capture tree 1.794 ns minus data
path 1.032 ns plus the flop's hold time of -0.313 ns, or 0.450 ns. The
tolerance allows d(2L + abs(S)) = 0.181 ns for the derates and 0.088 ns
for the reference register's spread. Without derates the same arithmetic
gives 0.310 ns, so the arc that write_timing_model wrote with the derated
SDC lies below the underated one too. Its cause in the model writer was
not found in this session, and the read-back is left as it is: the miss
stands, at a port whose hold slack is over 1 ns at that corner. At the
fast corner, where hold binds, the same port and all others are within
tolerance (largest gap 0.0465 of 0.0692 ns).

9 Not done
==========

``signoff run --release`` was not run on this run's databases. The
integration notes were updated from this run's figures.
