.. ============================================================================
.. r15_clean_signoff.rst
.. Clean make signoff of both levels with the pending list held to r14
.. ============================================================================

==============================================
r15 Clean make signoff of both levels
==============================================

1 Run
=====

Both levels were built from a fresh clone of commit c40925a, which differs
from r14's commit 9771b3c only by the removal of the IHP setup row from
``signoff/pending``. The clone stood beside the project, so the lock was
compared, and ``build/`` was linked to an empty folder under /var/cache.
One invocation::

   make -k -j2 signoff

ran the flow of each level to GDS, the sign-off extraction, the ECO, the
whole ``signoff run --record`` and the own checks. It started at 18:02:45
UTC and ended after 8,935 s (2 h 29 min) with exit status 2, since neither
level reached SIGNOFF PASS. The flow ran at 8 threads on ASAP7 and 4 on IHP, and each sign-off run
at 6 jobs. Part of the time r14's hand-off views, a CI check and the
``--release`` runs below ran beside it.

The verdicts are given in the following table.

========== ============================================== ==============
Level      Result                                         Own checks
========== ============================================== ==============
nlc_asap7  SIGNOFF OPEN, 26 passed; open: mutants         PASS (5 of 5)
nlc_sg13g2 SIGNOFF OPEN, 27 passed; open: mutants         PASS (5 of 5)
========== ============================================== ==============

The two lines of ``build/checks/LEVEL/signoff.log`` read::

   SIGNOFF OPEN nlc_asap7 (not signed off): 26 passed; open: mutants;
   not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN nlc_sg13g2 (not signed off): 27 passed; open: mutants;
   not applicable: frozen, macros, rebuilt, levels, faults, record

Only the mutants rows of ``signoff/pending`` stand, after the three
attempts of run r12. Neither level is signed off.

2 Figures
=========

Every figure that ``--record`` writes equals r14's: ``runs/signoff.csv``
written by this run is identical to the one committed from r14. The
slack of every mode and corner, power, IR drop, port skew, cell counts and
wire length in ``report.json`` are those of r14, sections 3 to 5. In
short:

=============================== ============== ==============
Figure                          nlc_asap7      nlc_sg13g2
=============================== ============== ==============
Setup, slow, func               +1.633 ps      +0.0668 ns
Hold, fast, func                +8.374 ps      +0.0514 ns
Power, workload                 24.36 mW       79.40 mW
Static IR drop                  0.513%         0.148%
Placed cells                    52,968         47,562
=============================== ============== ==============

The ASAP7 ECO stopped once at DRT-1231 on the same SE pin as in r13 and
r14, cleared its net (``net7724``) and routed clean in 1,811 s.

3 Release runs
==============

``signoff run signoff/LEVEL.toml --release`` was run on this run's build
after it, with its own ``--out`` (``build/signoff-release/LEVEL``). At a
release nothing may stay open, so the mutants rows fail there:

========== ===============================================================
Level      Verdict
========== ===============================================================
nlc_asap7  SIGNOFF FAIL, 27 passed; failed: mutants (23 of 30 caught);
           record 17 of 17 passed
nlc_sg13g2 SIGNOFF FAIL, 28 passed; failed: mutants (22 of 30 caught);
           record 17 of 17 passed
========== ===============================================================

4 Hand-off views
================

``make handoff`` was run on this run's databases after the run. ASAP7:
HANDOFF READBACK PASS, every item as in r14. IHP: HANDOFF READBACK FAIL on
slow-corner input hold in both modes, 0.282 ns against 0.270 ns at
``s_raw_tdata[5]``, as in r14 (section 8 there); its slow functional model
is byte-identical to r14's.
