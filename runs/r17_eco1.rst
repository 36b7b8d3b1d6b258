.. ============================================================================
.. r17_eco1.rst
.. ECO 1 on both levels and the release run of 1.1
.. ============================================================================

==================================================
r17 ECO 1 on both levels, release run of 1.1
==================================================

1 Release run
=============

The release run was made in one session from a fresh clone beside the
project, with ``build/`` linked to an empty folder under /var/cache. The
clone was made at d1c3d0b, whose design files equal those of release 1.0,
and ran::

   make -k -j2 signoff

It started at 08:55 UTC and ended after 8,397 s (2 h 20 min) with exit
status 2, since neither level reaches SIGNOFF PASS. Both levels ended
SIGNOFF OPEN with only mutants open (26 and 27 checks passed), the own
checks passed, and ``--record`` left ``runs/signoff.csv`` unchanged, so
every recorded figure of release 1.0 equals r16's.

The ECO was written while that run went on. The same clone was then
brought forward with ``git pull`` to the commits that held the ECO's
scripts, and each level's ECO ran there::

   make -k nlc_asap7-eco1-signoff      (started at 4c4f33f)
   make -k nlc_sg13g2-eco1-signoff     (started at 7081817)
   make handoff-LEVEL HANDOFF_VARIANT=eco1
   make handoff-faults-LEVEL HANDOFF_VARIANT=eco1

Every ORFS step of a round reads its script when it starts. The ASAP7
first round ran the script of 4c4f33f, and its second round that of
7081817, which differs only in keeping the extracted parasitics in the
second round. The IHP rounds ran 7081817 throughout. The IHP ECO and its
whole sign-off run took 4,135 s.

The ASAP7 sign-off run of the second round failed setup by 10.2 ps
(section 4), so the threshold-swap stage of cef1260 was added. The second
round's database was copied to the variant ``eco1_route``, and
``make nlc_asap7-eco1-vt`` swapped 26 cells into ``eco1``. The final report,
the GDS, the whole sign-off run with ``--record``, the coefficient-slack
report and the own checks of that variant were then run by hand with the
commands of the ``nlc_asap7-eco1`` and ``nlc_asap7-eco1-signoff`` recipes.
The sign-off run was repeated once with the pending row of section 2. The
ECO's test cases changed after these runs (section 6).

2 Verdicts
==========

The verdicts are given in the following table.

=============== ============================================ =============== ==================
Configuration   Sign-off                                     Own checks      Hand-off read-back
=============== ============================================ =============== ==================
nlc_asap7       SIGNOFF OPEN, 26 passed; open: mutants       PASS (5 of 5)   not run (1.0, r16)
nlc_sg13g2      SIGNOFF OPEN, 27 passed; open: mutants       PASS (5 of 5)   not run (1.0, r16)
nlc_asap7_eco1  SIGNOFF OPEN, 26 passed; open: mutants,      FAIL (3 of 5)   PASS, faults 7 of 7
                goals
nlc_sg13g2_eco1 SIGNOFF OPEN, 28 passed; open: mutants       PASS (5 of 5)   FAIL on
                                                                             ``ring_capture``,
                                                                             faults 8 of 8
=============== ============================================ =============== ==================

The first whole sign-off run of the ASAP7 ECO after the threshold swaps
ended::

   FAIL  goals        4 of 5 items passed, 0 s
           fail nets_rerouted: 1321 (at most 1274)
   SIGNOFF FAIL nlc_asap7_eco1 (not signed off): 26 passed; failed: goals; open: mutants

The goal stays as specification section 13.4 derived it, and the miss
went into ``signoff/pending`` with its cause. The repeated run read the
same figures and ended SIGNOFF OPEN. On ASAP7 the own checks
``floorplan_final`` and ``scan_shift`` fail::

   FAIL  scan        4769 flops in chains of 121 618 618 618 618 618 617 449 {chain 0 forks or breaks after 121 flops}
   SCAN SHIFT FAIL nlc_asap7: 8 chains, 4277 of 4769 scan flops, 1300 cycles: 492 of 4769 scan flops are on no chain

The ECO script had not applied the flow's dont-use list, which holds
``SDF*``, so repair resized 19 scan flip-flops of ``dump_q`` and
``leak_term_q``. Five became SDFHx4, which the scan cell list of the flow
does not hold, and the chain trace stops at ``leak_term_q[5][0]``. A
comparison of every scan input's driver with the 1.0 database found no
difference. The script applies the list from 527ab7e, which was not run on
ASAP7 in this session, and the miss stands in ``signoff/pending``. The
IHP repair resized one flip-flop, to ``sg13g2_sdfrbpq_2``, which the list
holds.

The IHP hand-off faults run caught all eight faults but ends FAIL, because
the unaltered slow models miss at ``ring_capture`` as listed. The patch
tool fails, as it must, when given the 1.0 synthesis as the new netlist
("no matched register ... has a different D function") and when a register
pattern matches nothing.


3 What the ECO changed
======================

The patch tool found the changed registers, copied their new fan-in and
reused every routed net that it proved equal with Z3. The counts are given
in the following table. Cells added, moved, removed and resized and nets
rerouted are the sign-off run's ``frozen`` figures against the 1.0 final
database, and their goals are those of specification section 13.4.

============================ ================= =================
Figure                       nlc_asap7         nlc_sg13g2
============================ ================= =================
Registers changed            8 (7 bit 0,       5 (4 bit 0,
                             status)           status)
Patch cells copied           496               159
Routed nets reused (proved)  149               141
Cells removed by the patch   31                25
Cells added, round 1         503               172
Cells added, round 2         3                 4
Threshold swaps              26                none
Cells added (goal)           506 (826)         176 (472)
Cells resized                58                12
Cells moved                  10                10
Cells removed                31                25
Nets rerouted (goal)         1,321 (1,274)     551 (728)
============================ ================= =================

The first round of IHP inserted 15 antenna diodes and the second 3, which
the cells added include. The round that routes takes 36 to 37 minutes of
detailed routing on ASAP7 and about 9 on IHP, twice on IHP where diodes
followed. The pictures ``runs/r17_LEVEL_eco1.png`` (``make
LEVEL-eco1-picture``) show the patch cells (cyan), the coefficient
registers (magenta) and every rerouted net (yellow) over the area that
the patch cells span.

.. image:: r17_nlc_asap7_eco1.png

.. image:: r17_nlc_sg13g2_eco1.png


4 Coefficient endpoints
=======================

``make LEVEL-eco1-slack`` times the coefficient registers in the ``func``
mode with the sign-off parasitics of each layout, one corner at a time, at
the slow and fast corners. The worst slack of each group before (release
1.0) and after (release 1.1) is given in the following table (ps on ASAP7,
ns on IHP).

=========== ======= ============== ================ ================ ================
Level       Corner  Group          Setup 1.0        Setup 1.1        Hold 1.0 / 1.1
=========== ======= ============== ================ ================ ================
nlc_asap7   slow    bit 0 (7)      +13.1            +15.8            +102.5 / +80.9
nlc_asap7   slow    status         +59.1            +7.0             +100.2 / +134.7
nlc_asap7   slow    every (112)    +11.2            +15.0            +90.4 / +80.9
nlc_asap7   fast    every (112)    +432.2           +427.0           +39.8 / +35.7
nlc_sg13g2  slow    bit 0 (4)      +0.472           +0.159           +1.273 / +1.442
nlc_sg13g2  slow    status         +1.081           +0.032           +1.057 / +1.076
nlc_sg13g2  slow    every (64)     +0.223           +0.092           +1.068 / +1.179
nlc_sg13g2  fast    every (64)     +3.506           +3.445           +0.379 / +0.419
=========== ======= ============== ================ ================ ================

The status register now ends the worst path of both levels. Its cone
gathers the -32,768 test of every term across the width of the block, so
it took the largest share of the budget, while bit 0 of each term kept most
of its 1.0 slack. On ASAP7 the 1.0 adder paths of term 4 (``dump_q[4][1]``
to ``coef_q[70]``) were the ones that the second reroute pushed below zero.


Setup and hold of every mode and corner from the whole sign-off runs are
given in the following table.

=========== ====== ========= ========== ========== ========== =========
Level       Mode   Corner    Setup 1.0  Setup 1.1  Hold 1.0   Hold 1.1
=========== ====== ========= ========== ========== ========== =========
nlc_asap7   func   SS        +1.633     +6.951     +19.926    +20.018
nlc_asap7   func   TT        +247.3     +246.6     +12.832    +11.021
nlc_asap7   func   FF        +311.5     +312.1     +8.374     +7.020
nlc_asap7   shift  SS        +726.2     +726.2     +19.926    +20.018
nlc_asap7   shift  FF        +825.0     +825.0     +8.374     +7.020
nlc_sg13g2  func   slow      +0.0668    +0.0319    +0.2235    +0.2226
nlc_sg13g2  func   typ       +1.8009    +1.8004    +0.1254    +0.1249
nlc_sg13g2  func   fast      +2.1068    +2.1066    +0.0514    +0.0511
nlc_sg13g2  shift  slow      +3.7568    +3.7568    +0.2237    +0.2227
nlc_sg13g2  shift  fast      +5.0047    +5.0047    +0.0514    +0.0511
=========== ====== ========= ========== ========== ========== =========

The table gives ps on ASAP7 and ns on IHP, from the ``report.json`` of the
whole sign-off runs of r17.


5 Development on IHP
====================

The ECO was developed on a copy of the release run's IHP databases. Five
attempts failed before the script of 7081817, and each decided part of it.

The first script placed every new cell at the centre of all cells it
connects to and estimated only the changed nets. It routed, but the
sign-off extraction then read a setup slack of -2.445 ns (TNS -11.5 ns).
The centring had put ``eco1_37``, a ``nor2_1`` that drives bit 0 of term 0,
at x = 770 um, while the register stands at x = 35 um::

   2    0.104    1.415    1.239    6.683 v eco1_35/Y (sg13g2_nand3_1)
   3    0.146    0.813    0.988    8.555 v eco1_37/Y (sg13g2_nor2_1)
                                  -1.976   slack (VIOLATED)

A new cell that drives a register is now placed beside it, and every other
new cell at the centre of its drivers, so that the long wire of a cone is a
new net that repair can buffer.

The second round was first the 1.0 ECO script on the patched layout. It
stopped at once::

   [WARNING EST-0026] Missing route to pin place12022/A in net core.u_coef_update.closing_step_q\[10\].
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'core.u_coef_update.closing_step_q\[10\]$_DFF_P_/Q' ... found route to 5 pins, expected 6

The same warning comes from the 1.0 final database alone, and after a
fresh ``global_route`` as well, so the 1.0 ECO script cannot run on any
database that an ECO has routed. A fresh global route with a retry that
held each such net reached ten scan-enable nets in turn and went on. The
ECO script therefore holds every net that the ECO did not change with
``dont_touch`` during repair and gives the changed nets new global routes
after taking their wires off. Pin swaps, gate clones and buffer removal
then failed on the held nets (ODB-0373), so repair sizes and buffers only,
and hold is repaired only where it fails.

With that, the first round repaired 43 endpoints by its estimate (13
buffers, 13 resized) to +0.0098 ns, and the extraction of the routed patch
read -0.564 ns (TNS -3.82 ns)::

   1    0.054    0.724    0.733    3.746 ^ eco1_84/X (sg13g2_xor2_1)
   1    0.050    1.366    1.342    5.936 ^ eco1_112/Y (sg13g2_nor4_1)
                                  -0.564   slack (VIOLATED)

A second round that estimated the same nets again read +0.064 ns before
any repair, 0.63 ns better than the extraction, and was stopped. The second
round now keeps the extracted parasitics of every net whose pins it does
not change. It repaired -0.564 to +0.062 ns by its estimate with 4 cells,
and the extraction after routing read +0.0319 ns.

6 Test cases after the run
==========================

The ECO's sign-off runs above used the cases of 7081817. The mutants check
of ``nlc_asap7_eco1`` left ``left[9]`` stuck at 1 in the -32,768 test of
term 4 alive, because no case reached a sum of exactly -32,768 on a
third-order term. Commit 4f69444 added the case ``coef_third`` to the
``limits`` run, which catches it. The ECO's bench and mutants in CI at f1cc086 read 24 of 30 on ASAP7 and 22 of 30 on
IHP, and the release figures above were not repeated with it.

7 Not checked
=============

- The fix of 527ab7e (dont-use list in the ECO script) was not run on
  ASAP7, so no ASAP7 1.1 layout has passed the scan checks.
- The threshold-swap stage on ASAP7 and the final report, sign-off and own
  checks after it were run by hand with the recipes' commands, not by one
  ``make`` invocation, and the second sign-off run was made after the
  pending row for the goal was added.
- The release 1.1 figures come from a clone that was moved forward by
  ``git pull`` between steps, not from one checkout of one commit.
- The mutant run with the case ``coef_third`` was made in CI only, not in
  the release run.

