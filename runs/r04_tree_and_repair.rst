.. ============================================================================
.. r04_tree_and_repair.rst
.. Clock trees and timing repair on both levels
.. ============================================================================

=================================
r04 Clock tree and repair
=================================

1 Run
=====

The placed databases of r02 and r03 were taken through clock tree
synthesis, the constraints read again with the tree built, and setup and
hold repair at the slow and fast corners.

2 First attempt on IHP
======================

With the platform's sizing rule, which allows only cells of the same
footprint, repair left the IHP level at -1.18 ns (k4) and -0.89 ns (k4n).
The rule keeps the weak gates of r03 in place, so it was lifted on make's
command line (``MATCH_CELL_FOOTPRINT=0``), because the platform file
overwrites the design's setting.

3 Result
========

From the repair log of ``4_1_cts`` on ASAP7 (setup, then hold)::

   final | 3 | 199 | 56 | 3 | 11 | +0.1% | 0.205 | -10896.8 | 0.0 | 0 |
   final | 0 | 2202 | 0 | +2.3% | 10.005 | 0.000 |

From the same log on IHP, k4n::

   final | 0 | 31 | 20 | 0 | 17 | +0.0% | -0.005 | -68.5 | -0.0 | 1 |
   final | 0 | 90 | 0 | +0.2% | 0.051 | 0.000 |

The figures are given in the following table.

=============== =========== ========== ===================
Level, variant  Setup WNS   Setup TNS  Hold
=============== =========== ========== ===================
nlc_asap7 k7    +0.2 ps     0          met, 2,202 buffers
nlc_sg13g2 k4   -0.744 ns   -70.6 ns   met
nlc_sg13g2 k4n  -0.005 ns   -0.0 ns    met, 90 buffers
=============== =========== ========== ===================

The k4n settings became the IHP flow's settings.

4 Clock arrivals
================

The flow's skew figure (219 ps on ASAP7 and 1.44 ns on IHP before repair)
is the worst launch-to-capture difference over all paths, not the
specification's measure. The arrivals at every ``clk`` register were read
after repair with the placement parasitics, in a scratch session that
sourced the sign-off command's SDC helper, and the port registers (stream
inputs, coefficient registers) were compared with the mean. The figures are
given in the following table.

============ ====== ========= =============== ===============================
Level        Corner Mean      Spread          Port registers from the mean
============ ====== ========= =============== ===============================
nlc_asap7    slow   293.5 ps  270.5-324.6 ps  -18.8 to +29.6 ps (208 regs)
nlc_asap7    fast   179.8 ps  163.5-205.9 ps  -11.4 to +25.2 ps
nlc_sg13g2   slow   1,895 ps  1,755-2,039 ps  -138.1 to +46.3 ps (161 regs)
nlc_sg13g2   fast   926 ps    835-1,023 ps    -89.5 to +35.0 ps
============ ====== ========= =============== ===============================

Both levels lie inside their limits (30 ps, and 300 ps) with placement
parasitics, the ASAP7 level with 0.4 ps to spare. Only the sign-off run on
the routed and extracted layout decides this.

5 Not checked
=============

The timing here uses placement parasitics, not extraction. The ASAP7 hold
repair added 2,202 buffers, which the routing will have to carry.
