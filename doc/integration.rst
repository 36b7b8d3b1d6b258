.. ============================================================================
.. integration.rst
.. Integration notes for the hardened levels
.. ============================================================================

=====================================
Megrez-NLC Integration Notes
=====================================

1 Views
=======

Each level is handed over as one flat hard block. ``make handoff`` writes
the views of a signed-off level to ``build/handoff/LEVEL``, as listed in the
following table.

======================== ==================================================
File                     Contents
======================== ==================================================
``megrez_nlc.gds``       Layout, streamed from the final database
``megrez_nlc.lef``       Abstract with pins and blockages
``megrez_nlc_slow.lib``  Timing model at the slow corner
``megrez_nlc_fast.lib``  Timing model at the fast corner
``megrez_nlc_*.spef``    Parasitics of each corner, as signed off
``megrez_nlc.v``         Final netlist with scan
``nlc_*_func.sdc``       Constraints of the functional mode
``nlc_*_shift.sdc``      Constraints of scan shift
======================== ==================================================

Each timing model is written in a session that holds only its own corner's
Liberty, so the fast model carries fast clock-to-output delays. The models
are written from the functional SDC, whose driving cell on every input is
part of the input arcs. The SDC files take the mean clock arrival at the
port registers from the sign-off command's helper, which a chip-level flow
must provide or replace by the figures in section 3.

2 Outline and pins
==================

The outlines and supply pins are given in the following table. Signal pins
lie on the south edge (streams and coefficients, in bit order) and on the
west edge (clocks, resets, ring and scan), between the layers named.

=========== ================= ================== ============== =========================
Level       Die (um)          Signal pin layers  Supply pins    Supply straps
=========== ================= ================== ============== =========================
nlc_asap7   154.44 x 77.22    M2 to M7           M8, M9         M1, M2, M5, M6, M8, M9
nlc_sg13g2  1436.4 x 718.2    Metal2 to Metal5   TopMetal1      Metal1, TopMetal1
=========== ================= ================== ============== =========================

The static IR drop was signed off with every supply pin shape as a feed.
A chip grid that reaches fewer of them must be checked at the top.

3 Clocks and port timing
========================

Port delays are budgets against the mean arrival of each clock at the
registers of its domain. The signed-off arrivals are given in the following
table (slow corner, runs r09 and r10). The tree's insertion delay is part of
the timing models, so a top-level tree must arrive at the block's clock pins
early enough that these budgets hold.

=========== ======== ================== =========================== ==========
Level       Clock    Mean arrival       Port registers from mean    Limit
=========== ======== ================== =========================== ==========
nlc_asap7   clk      253.5 ps           19.7 ps (223 registers)     47.15 ps
nlc_asap7   ring_clk 168.9 ps           14.8 ps (244 registers)     500 ps
nlc_sg13g2  clk      1.804 ns           0.121 ns (177 registers)    0.3 ns
nlc_sg13g2  ring_clk 1.409 ns           0.030 ns (191 registers)    0.4 ns
=========== ======== ================== =========================== ==========

Every input is assumed to be driven by a mid-size buffer (BUFx4 on ASAP7,
sg13g2_buf_4 on IHP), and every output to see 4 fF or 21 fF.

4 Scan
======

Scan runs in the ``shift`` mode at 10 ns on ASAP7 and 40 ns on IHP, with
``scan_en`` held high. Chains 0 to 6 are on ``clk`` and chain 7 on
``ring_clk``, with the lengths given in the following table. Chains are
stitched by location. No chain ends on a synchronizer's first stage.

=========== ==================================
Level       Chain lengths, chains 0 to 7
=========== ==================================
nlc_asap7   618 x 6, 617, 449
nlc_sg13g2  401 x 6, 397, 344
=========== ==================================

On ASAP7 the scan flip-flops give only an inverted output, so a chain of
odd length inverts its data. The scan shift simulation in ``scripts/``
gives the polarity of each chain.
