.. ============================================================================
.. r18_eco1.rst
.. Release run of 1.0 and 1.1 with the threshold-swap second round on ASAP7
.. ============================================================================

==========================================================
r18 Release run of 1.0 and 1.1, second ECO round on ASAP7
==========================================================

1 Release run
=============

The release run was made in one session from a fresh clone beside the
project, with ``build/`` linked to an empty folder under /var/cache, by one
script that ran four ``make`` invocations in turn::

   make -k -j2 signoff                            (release 1.0)
   make -k -j2 eco1-signoff                       (ECO 1, both levels)
   make -k -j2 handoff HANDOFF_VARIANT=eco1       (hand-off of 1.1)
   make -k -j2 handoff-faults HANDOFF_VARIANT=eco1

The clone was made at 8479849. During the first invocation, at 17:03 UTC,
it was brought forward with ``git pull`` to 8760cc5, which changes only
``eco/eco1.tcl``, ``eco/eco1.mk`` and ``eco/eco1_vt.tcl``: the second
round of 8479849 had been found to leave nets without wires (section 6).
The first invocation reads none of these files in its recipes, and its
last step that parses the makefiles, ``make nlc_asap7-eco``, started at
16:39, before the pull, and ended at 17:13. The
second, third and fourth invocations ran 8760cc5 throughout. The times and
exit statuses are given in the following table.

======================= ============== ============== ======= ===========
Invocation              Start (UTC)    Wall time      Status  Commit
======================= ============== ============== ======= ===========
signoff                 15:27:49       7,505 s        2       8479849,
                                                              8760cc5
eco1-signoff            17:32:54       3,421 s        2       8760cc5
handoff                 18:29:55       153 s          2       8760cc5
handoff-faults          18:32:28       23 s           2       8760cc5
======================= ============== ============== ======= ===========

Every invocation ends with status 2, since no level reaches SIGNOFF PASS
and the IHP read-back misses at ``ring_capture``. ``--record`` left the
1.0 rows and the ``nlc_sg13g2_eco1`` rows of ``runs/signoff.csv``
unchanged, so every recorded figure of release 1.0 equals r16's and every
figure of the IHP ECO equals r17's. The ``nlc_asap7_eco1`` rows changed
(section 4).

2 Verdicts
==========

The verdicts are given in the following table.

=============== ============================================ =============== ==================
Configuration   Sign-off                                     Own checks      Hand-off read-back
=============== ============================================ =============== ==================
nlc_asap7       SIGNOFF OPEN, 26 passed; open: mutants       PASS (5 of 5)   not run (1.0, r16)
nlc_sg13g2      SIGNOFF OPEN, 27 passed; open: mutants       PASS (5 of 5)   not run (1.0, r16)
nlc_asap7_eco1  SIGNOFF OPEN, 26 passed; open: mutants       PASS (5 of 5)   PASS, faults 7 of 7
                (24 of 30), goals (nets_rerouted 1,283
                against 1,274)
nlc_sg13g2_eco1 SIGNOFF OPEN, 28 passed; open: mutants       PASS (5 of 5)   FAIL on
                (22 of 30)                                                   ``ring_capture``,
                                                                             faults 8 of 8
=============== ============================================ =============== ==================

On ASAP7 the scan checks that failed in r17 pass: the first round applies
the flow's dont-use list (``SDF*`` among it), so no scan flip-flop was
resized, and ``scan_shift`` shifted all chains. The goal on
``nets_rerouted`` is still missed, by 9 nets, and stays in
``signoff/pending`` with its cause. The IHP read-back misses as at release
1.0 (0.402 against 0.400 ns slow, 0.166 against 0.158 ns fast), and the
IHP faults run ends FAIL on that known miss although all eight faults are
caught.

3 What the ECO changed
======================

The counts are given in the following table. Cells added, moved, removed
and resized and nets rerouted are the sign-off run's ``frozen`` figures
against the 1.0 final database.

============================ ================= =================
Figure                       nlc_asap7         nlc_sg13g2
============================ ================= =================
Registers changed            8 (7 bit 0,       5 (4 bit 0,
                             status)           status)
Routed nets reused (proved)  149               141
Cells removed by the patch   31                25
Cells added, round 1         518               172
Cells added, round 2         0                 4
Threshold swaps, round 2     179               none
Cells added (goal)           518 (826)         176 (472)
Cells resized                175               12
Cells moved                  4                 10
Cells removed                31                25
Nets rerouted (goal)         1,283 (1,274)     551 (728)
============================ ================= =================

The first round on ASAP7 resized 35 cells (14 up, 21 to another threshold)
and added 518 cells, 15 more than in r17, where repair could still reach
the cells of the dont-use list. The second round on ASAP7 swapped 179 cells
in three passes on every path below 10 ps, and those include paths of
release 1.0 outside the ECO's cone: the block's slow setup went from
+1.63 ps (1.0) to +10.4 ps. The pictures ``runs/r18_LEVEL_eco1.png``
(``make LEVEL-eco1-picture ECO1_RUN=r18``) show the patch cells (cyan), the
coefficient registers (magenta) and every net that the ECO took the wires
off (yellow) over the area that the patch cells span.

.. image:: r18_nlc_asap7_eco1.png

.. image:: r18_nlc_sg13g2_eco1.png


4 Timing
========

``make LEVEL-eco1-slack`` times the coefficient registers in the ``func``
mode with the sign-off parasitics of each layout, one corner at a time.
The worst slack of each group before (release 1.0) and after (release 1.1)
is given in the following table (ps on ASAP7, ns on IHP).

=========== ======= ============== ================ ================ ================
Level       Corner  Group          Setup 1.0        Setup 1.1        Hold 1.0 / 1.1
=========== ======= ============== ================ ================ ================
nlc_asap7   slow    bit 0 (7)      +13.1            +71.9            +102.5 / +102.1
nlc_asap7   slow    status         +59.1            +60.9            +100.2 / +130.4
nlc_asap7   slow    every (112)    +11.2            +71.9            +90.4 / +102.1
nlc_asap7   slow    block          +1.63            +10.4            +19.9 / +20.4
nlc_asap7   fast    every (112)    +432.2           +439.8           +39.8 / +44.5
nlc_sg13g2  slow    bit 0 (4)      +0.472           +0.159           +1.273 / +1.442
nlc_sg13g2  slow    status         +1.081           +0.032           +1.057 / +1.076
nlc_sg13g2  slow    every (64)     +0.223           +0.092           +1.068 / +1.179
nlc_sg13g2  fast    every (64)     +3.506           +3.445           +0.379 / +0.419
=========== ======= ============== ================ ================ ================

Setup and hold of every mode and corner from the whole sign-off runs of
1.1 are given in the following table (ps on ASAP7, ns on IHP). The 1.0
figures are those of r16 and r17.

=========== ====== ========= ========== ========== ========== =========
Level       Mode   Corner    Setup 1.0  Setup 1.1  Hold 1.0   Hold 1.1
=========== ====== ========= ========== ========== ========== =========
nlc_asap7   func   SS        +1.633     +10.447    +19.926    +20.392
nlc_asap7   func   TT        +247.3     +247.1     +12.832    +13.035
nlc_asap7   func   FF        +311.5     +312.0     +8.374     +8.392
nlc_asap7   shift  SS        +726.2     +726.2     +19.926    +20.392
nlc_asap7   shift  TT                   +789.9                +13.035
nlc_asap7   shift  FF        +825.0     +825.0     +8.374     +8.392
nlc_sg13g2  func   slow      +0.0668    +0.0319    +0.2235    +0.2226
nlc_sg13g2  func   typ       +1.8009    +1.8004    +0.1254    +0.1249
nlc_sg13g2  func   fast      +2.1068    +2.1066    +0.0514    +0.0511
nlc_sg13g2  shift  slow      +3.7568    +3.7568    +0.2237    +0.2227
nlc_sg13g2  shift  typ                  +4.5546               +0.1248
nlc_sg13g2  shift  fast      +5.0047    +5.0047    +0.0514    +0.0511
=========== ====== ========= ========== ========== ========== =========

The ASAP7 1.1 figures in ``runs/signoff.csv`` changed from r17: setup
+6.951 to +10.447 ps, hold +7.020 to +8.392 ps, cell area 7,104.69 to
7,105.3 um2, power 24.374 to 24.379 mW, wire length 276,986 to 276,882 um.

5 Hand-off of 1.1
=================

Both levels' views were written from the ``eco1`` databases and read back.
ASAP7: HANDOFF READBACK PASS, largest slow setup gap 43.7 ps at
``ring_shift`` (tolerance 49.5 ps), largest fast hold gap 13.3 ps at
``scan_in[7]`` (tolerance 20.3 ps); 7 of 7 faults caught. IHP: HANDOFF
READBACK FAIL on setup at ``ring_capture`` in both modes, as at release
1.0 (row ``nlc_sg13g2_handoff_readback``); 8 of 8 faults caught.

6 Second round on ASAP7
=======================

The second round of r17 took the wires off all 875 nets of the first
round and routed them afresh, which cost 10.2 ps of setup and brought the
count to 1,321 nets. Four scripts were tried on copies of the r17
databases (the first round of r17 with 8 threads, and a first round with
the dont-use list with 4 threads), before and during the release run. Each decided part of the
script of 8760cc5.

1. Kept wires, resizer with sizing and buffering, on the r17 first round.
   Repair stopped at once::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'core.u_coef_update.leak_term_q\[3\]\[0\]$_DFF_P_/QN' and net '_02755_'
      ... found route to 1 pins, expected 5

   Setting the parasitics source to placement did not help, because
   ``repair_timing`` sets it back to detailed routing on a routed database.
2. Kept wires, sizing alone (``-skip_buffering``): 39 resized cells (12
   up, 27 threshold) took the estimate from -15.5 ps to +10.2 ps, 31 nets
   were routed again, and the sign-off extraction read +10.1 ps setup and
   +8.4 ps hold. The ``frozen`` and ``goals`` checks counted 1,275 nets
   rerouted against 1,274: the 17 upsized cells moved, and the router
   reshaped about 140 nets around their 31.
3. Kept wires, threshold swaps alone (``-sequence vt_swap``): 36 swaps
   took the estimate to +10.4 ps with no net to route. On the first round
   with the dont-use list the same script made 76 swaps, and the sign-off
   export then showed 236 routed nets without wires: global routing in
   incremental mode, which the resizer uses on a routed database, takes
   the wires off every net of each cell whose master changed. Without
   global routing, ``repair_timing`` stopped with signal 11 in
   ``grt::GlobalRouter::addDirtyNet``.
4. The threshold-swap stage of r17 (``eco/eco1_vt.tcl``), which swaps by
   ``swapMaster`` outside the resizer, with the 1.0 ECO margin of 10 ps on
   the extraction of the first round with the dont-use list: 179 swaps in
   three passes, setup -11.3 to +10.4 ps and hold +8.4 ps at sign-off
   extraction, the ``frozen`` items kept, and 1,283 nets rerouted, all of
   them by the first round.

Of the 1,266 nets whose routing statements differ between the DEF files
that the sign-off run exports of the start and of that layout (the
sign-off count is 1,283), 871 were the nets that the script
took the wires off (518 of them new) and 395 were nets that the detailed
router reshaped around them while it cleared its rule violations (161 of
them kept half to 80% of their segments, 134 more, 100 less). The goal of
specification section 13.4 counts the first kind only.

7 Not checked
=============

- The release run was not one checkout of one commit: the clone moved from
  8479849 to 8760cc5 during the 1.0 invocation (section 1). No step of the
  ECO ran 8479849.
- The goal on ``nets_rerouted`` is missed by 9 nets on ASAP7. One first
  round that holds the other nets was tried after the release run: every
  routed net outside the round's list was given the wire type FIXED
  (``setWireType``) for detailed routing. The router left 2,970, 636,
  560, 72, 13, 1, 1 and 0 violations after its iterations, as without the
  mark, and the exported routing equalled that of the unmarked round net
  for net, so the router does not read the mark. Nothing else was tried.
- The threshold swaps of the second round were not limited to the ECO's
  cone; they reach every path below 10 ps, and leakage was not compared
  apart from the sign-off power figure (24.374 to 24.379 mW).
- The development copy of the first round with the dont-use list ran with
  4 threads and the release run with 8. Both gave the same 179 swaps and
  1,283 nets rerouted; no other thread count was compared.
