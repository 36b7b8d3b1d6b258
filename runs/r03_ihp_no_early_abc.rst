.. ============================================================================
.. r03_ihp_no_early_abc.rst
.. IHP level without the early ABC pass
.. ============================================================================

=======================================
r03 IHP without the early ABC pass
=======================================

1 Run
=====

The IHP level at K = 4 was synthesized with ``SYNTH_ARGS = -noabc`` and
taken to detailed placement (variant ``k4n``).

2 Result
========

The figures before and after are given in the following table.

=============== =========== =========== =============
Variant         WNS         TNS         Logic cells
=============== =========== =========== =============
k4 (r02)        -0.951 ns   -49.86 ns   31,686
k4n             -0.761 ns   -8.06 ns    39,501
=============== =========== =========== =============

The worst path moved to the correlator's saturation compare, where a weak
``sg13g2_nor4_1`` drives the selects of all 32 bits::

   0.21 2.09 _130388_/Y (sg13g2_nand4_1)
   1.75 3.84 _130390_/Y (sg13g2_nor4_1)

That is a sizing fault, which timing repair mends after the tree (r04). The
area grew by 13% and the logic cells by 25%.
