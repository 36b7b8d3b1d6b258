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

4 Not met
=========

The trees are not balanced. Before repair the flow read a setup skew of
219 ps on ASAP7 and 1.44 ns on IHP, against the specification's limit of
30 ps and 300 ps at the port registers. The gated branches behind the
clock gates are the likely cause, since the tree builder balances them
against the free branches only coarsely. This is not yet diagnosed from the
latency report, and the slack above includes whatever the skew gives or
takes. The timing here uses placement parasitics, not extraction.
