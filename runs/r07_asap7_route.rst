.. ============================================================================
.. r07_asap7_route.rst
.. Routing and GDS of the ASAP7 level
.. ============================================================================

==================================
r07 ASAP7 routing and GDS
==================================

1 Run
=====

The ASAP7 level of r04 (variant ``k7``) was taken through global routing
with repair, detailed routing, fill and the GDS stream. No whole sign-off
run has been made on it yet.

2 Result
========

Global routing left no overflow, with M2 the busiest layer at 55%::

   M2              297889        162814           54.66%             0 /  0 /  0
   Total          1745370        457615           26.22%             0 /  0 /  0

Detailed routing began with 10,004 violations after its first optimization
pass and converged over the following passes::

   [INFO DRT-0195] Start 4th guides tiles iteration.
       Completing 100% with 1 violations.
   [INFO DRT-0195] Start 5th guides tiles iteration.
       Completing 100% with 0 violations.

From ``6_finish.rpt``, with the flow's own extraction, the worst path is
again a correlator sum::

   Startpoint: core.u_raw_path.g_term[3].sign_delay_q[3][1]
   Endpoint: core.g_corr[3].u_correlator.acc_q[27]
                                    -0.33   slack (VIOLATED)

The figures are given in the following table.

================= ========== ========== ========== ===========
Stage             Setup WNS  Setup TNS  Hold WNS   Violations
================= ========== ========== ========== ===========
Global routing    -1.5 ps    -5.2 ps    +10.0 ps   0 overflow
Final             -0.33 ps   -0.33 ps   +4.3 ps    0 (router)
================= ========== ========== ========== ===========

The final design has 56,166 instances without fill, 63% of the core, and
267 mm of signal wire. The detailed routing took about 1 hour 50 minutes on
four threads beside other runs.

3 Next
======

The whole sign-off run decides timing with its own extraction, the M8 and
M9 grid, IR drop, the flow's DRC deck and LVS.
