.. ============================================================================
.. r16_release_run.rst
.. Release run of both levels with the hand-off views
.. ============================================================================

==============================================
r16 Release run of both levels
==============================================

1 Run
=====

The release run was made from a fresh clone of commit d994099 beside the
project, so the lock was compared, with ``build/`` linked to an empty
folder under /var/cache. It ran::

   make -k -j2 signoff
   make -k -j2 handoff

The first command started at 22:10:55 UTC and ended after 8,927 s (2 h
29 min) with exit status 2, since neither level reached SIGNOFF PASS. The
second took 203 s and ended with exit status 2 on the IHP read-back. The
flow ran at 8 threads on ASAP7 and 4 on IHP. The IHP ``--release`` run of
section 3 ran beside the ASAP7 ECO and sign-off run.

d994099 differs from r15's commit c40925a in the hand-off scripts and in
records only. The models are written at the input slews of the sign-off
drivers (d68a52f), and the IHP abstract states antenna areas (d994099).

The verdicts are given in the following table.

========== ============================================== ============= ==================
Level      Sign-off                                       Own checks    Hand-off read-back
========== ============================================== ============= ==================
nlc_asap7  SIGNOFF OPEN, 26 passed; open: mutants         PASS (5 of 5) PASS
nlc_sg13g2 SIGNOFF OPEN, 27 passed; open: mutants         PASS (5 of 5) FAIL, 4 of 30 items
========== ============================================== ============= ==================

2 Figures against the README
============================

``runs/signoff.csv`` written by this run's ``--record`` is identical to the
committed one from r14, and every figure in ``report.json`` equals r15's
except the RTL simulation time. The README's table therefore stands as it
was. In short:

=============================== ============== ==============
Figure                          nlc_asap7      nlc_sg13g2
=============================== ============== ==============
Setup, slow, func               +1.633 ps      +0.0668 ns
Hold, fast, func                +8.374 ps      +0.0514 ns
Power, workload                 24.36 mW       79.40 mW
Placed cells                    52,968         47,562
Mean clk arrival, slow          252.535 ps     1.76952 ns
=============================== ============== ==============

The ASAP7 ECO stopped once at DRT-1231 on the SE pin of
``g_product[1].product_q[2][15]``, as in r13 to r15, cleared its net
(``net7724``) and routed clean.

3 Release verdicts
==================

``signoff run signoff/LEVEL.toml --release`` was run on this run's build,
with its own ``--out`` (``build/signoff-release/LEVEL``). At a release
nothing may stay open, so the mutants rows fail there:

========== ===============================================================
Level      Verdict
========== ===============================================================
nlc_asap7  SIGNOFF FAIL, 27 passed; failed: mutants (23 of 30 caught)
nlc_sg13g2 SIGNOFF FAIL, 28 passed; failed: mutants (22 of 30 caught)
========== ===============================================================

Release 1.0 is therefore not declared.

4 Hand-off read-back
====================

The views of both levels were written and read back. Every model, the
abstract and the netlist are byte-identical to those that the same
scripts wrote from r15's databases. The ASAP7 read-back passes every item.
The IHP abstract states gate areas on 115 inputs and diffusion areas on
74 outputs and 11 inputs with diodes, and 16 raw data inputs reach no
cell. The IHP read-back fails on setup at ``ring_capture`` only::

   FAIL  model func slow setup    181 ports, worst scan_in[3] flat 1.264 model 1.497,
         largest gap ring_capture 0.402 against 0.399
   PASS  model func slow hold     180 ports, worst s_raw_tdata[43] flat 0.3484 model 0.5241,
         largest gap s_raw_tdata[5] 0.212 against 0.281
   FAIL  model func fast setup    182 ports, worst scan_in[6] flat 2.107 model 2.213,
         largest gap ring_capture 0.165 against 0.158

The gap at ``ring_capture`` was taken apart on r15's database, whose
views equal r16's, by timing the flat layout with the model SDC and its
slews. The path runs from the pin through ten placement buffers to
``ring.ring_q[45]``, 4.86 ns without derates at the slow corner.

=============================================== ===========
Part of the slow-corner gap                     ns
=============================================== ===========
Derates, which the model writer leaves out      0.308
Spread, reference register against the mean     0.071
Remainder, at the clock pin                     0.023
Total, model against flat                       0.402
=============================================== ===========

The flat slack with the model SDC was 4.1845 ns with the 5% derates and
4.4928 ns without them. The spread is the reference register's late
arrival (1.4950 ns) less the mean (1.4238 ns). The remainder was not split
further. It arises at the clock pin, where the model takes a ramp and the
chip a driver into the pin's lumped load. With a ramp of 0.240 ns at the
``ring_clk`` pin the first tree buffer saw 0.300 ns and took 0.2253 ns,
against 0.252 ns and 0.1914 ns (without derates) behind the assumed
buffer. The tolerance of the read-back allows for the first two parts and
not for the third,
so the item fails by 3 ps at the slow corner and by 7 ps at the fast one.
It stays in as a miss. The port's setup slack is over 4 ns.

The model writer leaves the derates out: the hold arc of
``s_raw_tdata[5]`` in a model written with and without the 5% derates
was 0.3223 ns in both, the figure of its path without derates.

Before d68a52f the models were written at an ideal input slew. The IHP
read-back then failed on slow input hold instead (0.282 ns against
0.270 ns at ``s_raw_tdata[5]``), since the ideal edge at the ``clk`` pin
made the first tree buffer 0.09 ns faster than the assumed buffer's edge.

``make handoff-faults`` on this run's views caught every fault: 7 of 7 on
ASAP7 (HANDOFF FAULTS PASS) and 8 of 8 on IHP, including the removed
antenna areas of ``clk``. The IHP fault run still ends HANDOFF FAULTS FAIL,
because the unaltered slow models fail on setup at ``ring_capture`` as
above.

5 Not checked
=============

The abstract's antenna areas were read back against the netlist's
connections, but no chip-level antenna check was run with them. The
models were read back only in the wrapper of ``make handoff``, not in a
chip netlist.
