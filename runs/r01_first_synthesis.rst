.. ============================================================================
.. r01_first_synthesis.rst
.. First synthesis of both levels and the choice of K
.. ============================================================================

==================================
r01 First synthesis and K
==================================

1 Run
=====

Both levels were synthesized through the flow at the K of the plan, 10 on
ASAP7 and 6 on IHP, from the first complete RTL. The cell counts are taken
from ``synth_stat.txt``. Logic cells leave out buffers and ties, as the
sign-off size check does.

2 Result
========

The counts are given in the following table.

========== === ======== ============ ========= ==========
Level      K   Cells    Logic cells  Flops     Area um2
========== === ======== ============ ========= ==========
nlc_asap7  10  71,845   67,694       6,367     8,950.5
nlc_sg13g2 6   91,587   44,335       4,192     1,115,613
========== === ======== ============ ========= ==========

From the report of the ASAP7 level::

   Chip area for module '\megrez_nlc': 8950.501620
     of which used for sequential elements: 1856.617200 (20.74%)

Both levels lie well above the planned sizes of 46,000 and 29,000 cells. The
raw path carries most of the cells, about 5,400 per term on ASAP7.

3 Decision
==========

The levels were synthesized again at the neighbouring K. The counts are
given in the following table.

========== === ======== ============
Level      K   Cells    Logic cells
========== === ======== ============
nlc_asap7  6   44,817   42,246
nlc_asap7  7   51,913   48,929
nlc_sg13g2 4   39,463   31,686
========== === ======== ============

K is 7 on ASAP7, whose 48,929 logic cells lie 2,929 from the plan against
3,754 at K = 6, and 4 on IHP, the smallest K the specification allows. The
flow reads K from each level's design file.

4 Not checked
=============

The IHP count at K = 4 grew to 39,501 logic cells once the early ABC pass
was left out (r03), so the IHP level stays about 36% above its planned size
at the smallest K.
