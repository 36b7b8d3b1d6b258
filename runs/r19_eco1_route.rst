.. ============================================================================
.. r19_eco1_route.rst
.. Development of the first round's detailed route of ECO 1 on ASAP7
.. ============================================================================

=======================================================================
r19 First-round routing of ECO 1 on ASAP7 with the untouched wires held
=======================================================================

1 Purpose and data
==================

Release 1.1 (run r18) misses the ECO's own goal on ``nets_rerouted`` on
ASAP7: 1,283 against 1,274 (specification section 13.4). The first round
takes the wires off 871 nets, and the detailed router reshapes about 400
untouched nets around them while it clears the 2,970 violations of its
first pass. Marking the untouched wires FIXED changed nothing (r18,
section 6). This run tried to hold those wires by other means.

Every step below ran on a development copy whose 1.0 databases were made in
run r17 (their figures equal r16's and r18's), with 8 router threads, from
the first round's database before detailed routing (518 cells added, 871
nets without wires, as in r18). Counts of cells and nets are the sign-off
command's ``frozen`` figures against the 1.0 final database
(``signoff run signoff/nlc_asap7_eco1.toml --only frozen,routing`` on the
variant named). No release run was made: two that were started, at
4a9b2c4 and at 167bd8c, were stopped during their 1.0 invocation once the
approach that each carried had failed on the development copy, and no
figure is taken from them.

2 Held wires
============

A held net keeps its wire: the wire is detached from the net, its shapes
become special wires of the net, and the net is marked special, so that the
router routes around it and cannot reshape it. Afterwards the special wires
are destroyed and the detached wire is attached again, so its geometry is
the 1.0 geometry. A comparison of every net's shapes before and after
found only the 871 changed nets different.

Four obstacles were met and three passed:

1. The database's wire path iterator does not return the router's patch
   rectangles (``RECT`` in the DEF; 90,736 on 38,871 nets), and the wire
   decoder that does cannot hand their coordinates to Tcl. They are read
   from a DEF of the same database (``eco/held_route/def_patches.py``,
   which stops on any ``RECT`` that it cannot read).
2. The router stopped on the guides of special nets (DRT-0218, "Guide is
   not connected to design"). A held net's guides are set aside and
   recreated when it is released. The box object that ``getBox`` returns
   does not keep its coordinates once other boxes are read, so they are
   kept as numbers.
3. With special nets, the router stopped after routing (DRT-0300,
   "Preferred access point is not found") while the database kept the
   access points of the 1.0 route. They are cleared before each route and
   computed afresh.
4. The router keeps its design between routes of one session: a second
   ``detailed_route`` did not read the design again, and a net that had
   been special and was regular again stopped it (DRT-0218). Each route is
   therefore a session of its own.

3 Results
=========

The routes and their results are given in the following table.

============================================ ============ ============ ============== ==================
Route                                        Violations,  Violations   Nets rerouted  Sign-off routing
                                             first pass   left
============================================ ============ ============ ============== ==================
r18: every net free                          2,970        0            1,283          pass
Every untouched net held, 12 iterations      1,504        133          not written    not written
(4a9b2c4)
Then a free route in a new session, from     515          515 after    not written    not written
that result (4a9b2c4), stopped                            two more
                                                          iterations
r18 with threshold swaps of the same         2,970        0            1,283          not run
footprint keeping their wires (167bd8c)
The 87 held nets named by the 133            1,668        0 after ten  987            FAIL: 138 corner
violations free, every other held                         iterations                  spacing, M2 to M4
(``make nlc_asap7-eco1-held-route``)
============================================ ============ ============ ============== ==================

The threshold rule of 167bd8c took 868 nets off in place of 871; the
router met the same violations in its first three passes as in r18 (2,970,
636 and 560), and the count stayed at 1,283, so it was taken back.

The route with the blockers free reached 987 nets rerouted, 287 under the
goal, and the router left no violation. The sign-off command's routing
check then found 138 corner-spacing violations (27 on M2, 108 on M3, 3 on
M4), each between a held net and a changed net (113) or a freed one (25):
the router does not check corner spacing against special wires, so it
placed new wires diagonally too close to held ones. Such a layout cannot
be released.

A free route of that layout in a new session, to let the router clear the
corner spacing, was tried and stopped: its first pass read 365 violations
(metal spacing, 220 of them on M4) and the next two 359 each. The same
happened to the free route after the first held route (515, unchanged), so
a new session's route of a layout that an earlier session routed does not
converge here, and it was taken out of the target.

4 What stands
=============

``make LEVEL-eco1-held-route`` (``eco/held_route/``) repeats the last row
of the table from committed files, after ``make LEVEL-eco1-round1``. It is a
development target: ``make eco1`` and the release do not run it, and the
first round of release 1.1 still routes with every net free. The goal on
``nets_rerouted`` stays open on ASAP7 with its row in ``signoff/pending``.
The held route needs its corner spacing before it can replace the free
route, and then a release run of its own.

The target was run once on the development copy at 9cd2501, after ``make
nlc_asap7-eco1-round1`` (871 nets, the router's passes as in r18): the
held route named the same 87 blockers, the second route ended with no
violation after the same ten passes, and the checks gave the same figures
(``frozen`` PASS, 518 cells added, 12 resized, 4 moved, 31 removed, 987
nets rerouted; ``routing`` FAIL, corner spacing 27 on M2, 108 on M3 and 3
on M4). Its free route in a new session, then still in the target, was
stopped in its first pass and taken out.

Not checked on any held-route layout: timing, the sign-off command's
antenna check (the script's ``check_antennas`` found none), DRC by the
kit's deck, equivalence and the own checks.
