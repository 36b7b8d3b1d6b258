.. ============================================================================
.. r12_mutants.rst
.. Mutant survivors of both levels, reach and proofs
.. ============================================================================

=====================================
r12 Mutant survivors of both levels
=====================================

1 Run
=====

The mutants check of the last sign-off runs caught 23 of 30 drawn mutants
on nlc_asap7 and 22 of 30 on nlc_sg13g2, against the bar of 26. Every
survivor was traced to the smallest condition under which it changes an
output or the readback, a full-scale case was added to the bench, and the
function checks were repeated on both levels with::

   signoff run signoff/nlc_asap7.toml --only lock,design,bench,coverage,mutants \
       -j 2 --out /var/cache/megrez-nlc/mutwork/asap7
   signoff run signoff/nlc_sg13g2.toml --only lock,design,bench,coverage,mutants \
       -j 2 --out /var/cache/megrez-nlc/mutwork/sg13g2

The RTL, the seed and the twelve bench runs are unchanged, so the draw is
the same as before.

2 Survivors
===========

The survivors of the draw over all modules are listed in the following
table, with the rows of ``mutants/mutants.csv`` shortened to place and
change. Every one of them survived again in this run. The correlator rows
of ASAP7 and IHP name the same sites, except that only ASAP7 drew the
carry (correlator 6 does not exist at K = 4) and only IHP drew the
constant bit and the closing enable.

.. list-table::
   :header-rows: 1

   * - Level, No.
     - Place
     - Change
     - Verdict
   * - asap7 13, sg13g2 1
     - nlc_correlator.sv:95, g_corr[1] limit_up
     - addend_neg inverted in ``~addend_neg``
     - survived
   * - asap7 18, sg13g2 15
     - nlc_correlator.sv:95, g_corr[3] limit_up
     - ``~first[g]`` inverted (group 3, the top group)
     - survived
   * - asap7 29, sg13g2 18
     - nlc_correlator.sv:95, g_corr[2] limit_up
     - ``~first[g]`` stuck at 0 (group 2)
     - survived
   * - asap7 22, sg13g2 16
     - nlc_correlator.sv:95, g_corr[1] limit_up
     - acc_q[21] inverted in the compare with ``{1'b0, {13{1'b1}}}``
       ($eq pin A, bit 3 of 14)
     - survived
   * - asap7 25
     - nlc_correlator.sv:97, g_corr[6] saturate_up
     - carry stuck at 1 in ``carry & limit_up[g]``
     - survived
   * - sg13g2 27
     - nlc_correlator.sv:95, g_corr[1] limit_up
     - bit 8 of the compare constant inverted ($eq pin B, bit 8 of 13)
     - survived
   * - asap7 6, sg13g2 6
     - nlc_basis_gen.sv:160, u_basis_gen.g_term[3].u_gate
     - enable stuck at 1
     - survived
   * - asap7 7, sg13g2 7
     - nlc_clock_gate.sv:22, g_term[3].u_gate of the raw path
     - enable_latched stuck at 1 in ``clk & enable_latched`` (clock of
       g_term[3].u_filter)
     - survived
   * - sg13g2 24
     - nlc_coef_update.sv:156, acc_saturated_q
     - closing_enable_q[1] stuck at 1 in
       ``dump_saturated_q & closing_enable_q``
     - survived

3 Smallest conditions
=====================

3.1 Legal sums
--------------

The error word is ``e = y >>> 7`` of the corrected filter. With 16-bit
samples and 6-bit taps the filter sum lies between 8 x 32 x (-32767) and
8 x (-32) x (-32768), so e lies between -65,534 and +65,536. An
accumulation is exactly 2^m frames with m clamped to 14, and its first
frame loads the sum, so every legal sum lies between -2^30 and
+2^30 = 1,073,741,824, since x = s x e is -e for a negative filtered term.
Both limits are reached with e = +65,536, by the new case ``full_scale``
(section 5): -2^30 by its second-order sums and +2^30 by its third-order
ones.

3.2 Correlator saturation
-------------------------

The compare ``acc_q[31:18] == 14'h1FFF`` matches only from
2^31 - 2^18 = 2,147,221,504. The smallest condition of each correlator
survivor is given in the following table.

========================== ================================================ ===============
Mutant                     Smallest condition for a changed sum or flag     Sum needed
========================== ================================================ ===============
addend_neg inverted        Later frame, negative addend, low carry          2,147,221,504
~first[3] inverted         Later frame that the good design saturates up.   2,147,221,504
                           On a first frame a low carry needs an addend of
                           all ones, which is negative, so it never fires
~first[2] stuck at 0       Later frame that the good design saturates up    2,147,221,504
acc_q[21] inverted         acc_q[31:18] = 14'h1FF7, addend >= 0, carry      2,145,124,352
carry stuck at 1           Later frame, addend >= 0, no low carry           2,147,221,504
constant bit 8 inverted    acc_q[31:18] = 14'h1EFF, addend >= 0, carry      2,080,112,640
========================== ================================================ ===============

Every row needs a sum about twice the legal limit. During a core reset the
correlators are clocked with their first flags low, so a reset held long
enough with a full-scale error can reach these sums. Nothing of this shows
at the pins, because saturated_q is cleared under reset and the first
frame after it loads the sum.

The claim was checked by a miter proof, ``tests/formal/mutants/run.sh``
(SymbiYosys with yices, run from its own folder). The good correlator and one mutant copy share operands that
change on the rising clock edge, with the real latch clock gate
(``multiclock on``). The assumptions are the legal ones: an error between
-2^16 and +2^16, the four first flags equal, a reset before use, and at
most 2^14 frames from a load to the last later frame, with the first
enabled frame after a reset being a load. The proof asserts that the
sums agree after every load, that the saturation flags agree and stay low
after reset, and that the sum stays within 2^16 times the frames since the
load. The results are given in the following table.

=================== ========================== ============================
Mutant copy         Proof (k-induction, yices) Control
=================== ========================== ============================
addend_neg          PASS                       PASS
first_inv           PASS
first_zero          PASS
bit21               PASS
carry_one           PASS
const8              PASS                       PASS
const12             UNKNOWN                    FAIL, sums differ at step 1
=================== ========================== ============================

``const12`` inverts bit 12 of the constant instead, so the compare matches
from 1,073,479,680, which legal sums reach. Its control run starts from
any state that the invariants allow and finds the difference in one cycle,
so the miter can fail. A cover run reaches a load with a stale
acc_q[31:18] of 14'h1FFF, so the reset corner is inside the proof. The
proof covers the correlator alone. Its operand assumptions follow from
the frame count (14 bits, terminal at 2^m - 1), the replicated first
flags (one reset and one source, opening_q) and section 3.1. An SMT proof
of the error bound on ``nlc_sym_fir`` did not finish in 10 minutes and is
not counted.

3.3 Closing enable
------------------

Status bit 0 changes under sg13g2 24 only if term 1 is disabled in the
closing configuration while correlator 1 holds saturated_q high. That
correlator is not clocked while term 1 is disabled, so the flag is the one
of its last enabled accumulation, and the proof of section 3.2 shows that
saturated_q stays low after a reset under legal operands. The condition is
therefore a saturated accumulation of term 1 followed by its disable,
which needs the same unreachable sum.

3.4 Clock gates of a disabled term
----------------------------------

A disabled term's basis, filter and sign registers feed only its own
correlator, which is clocked only on accumulated frames of an accumulation
in which the term is enabled, and during a core reset. A held-open gate
changes those registers only while the term is disabled. For it to show,
a register last clocked while the term was disabled would have to be read
by an accumulated frame after the term is enabled again.

History is not flushed on enable, but it does not need to be. Enabling a
term changes the configuration in force, so the S = 11 frames after the
boundary are held out. raw_enable_q follows one edge after the boundary B,
and the gates pass edges from B+2 on. The first accumulated frame is
counted at C4 edge B+12, and its raw frame was taken at R0 edge B+2. Its
previous-frame half was taken at B+1 and reaches R1 at B+2, so every
register on its path, the previous-frame register included, was clocked
under the enable. The margin is zero, which is the reason for S = 11 in
the specification. A correlator clocked during a reset reads stale signs
in the good design and fresh ones in the mutant, but the first frame after
the reset loads its sum and the reset clears its flag.

No legal input can show either gate mutant. The cases cfg_mid (terms 1, 3
and 5 disabled and enabled again), terms_alone (term 3 alone, then
disabled) and cfg_twice already disable a term and enable it later, and
both mutants pass them.

4 Attempts
==========

The three attempts and what each gained are given in the following table.

============================ ============================================== ============
Attempt                      Result                                         Gain
============================ ============================================== ============
Smallest conditions          Section 3. Six correlator mutants proved       none
                             equivalent under legal operands, the closing
                             enable unreachable through them
Full-scale case              full_scale in the limits run, section 5        none
Disabled-term clock gates    Section 3.4, flushed by the hold-out           none
============================ ============================================== ============

5 Full-scale case
=================

``full_scale`` (model/gen_cases.py) holds every raw sample at -2048, so
every second-order basis word is 1024 and every third-order one -2048.
With taps of -32, m = 14, step 16 and every term enabled, the filtered
second-order terms are negative and the third-order ones positive in every
frame. The corrected stream is -32768 for the first accumulation under
this configuration (e = +65,536) and +32767 for the second
(e = -65,534). One invalid corrected frame at the turn keeps the two
straddling frame pairs out of the sums. The generator replays the case
and stops unless the model's sums are exactly the ones in the following
table.

============== ================== ================== ============ ======
Accumulation   Second-order sums  Third-order sums   Power        Status
============== ================== ================== ============ ======
3, e = 65,536  -1,073,741,824     +1,073,741,824     4294967295   12
4, e = -65,534 +1,073,709,056     -1,073,709,056     4294705156   8
============== ================== ================== ============ ======

The first power takes the 32-bit limit (status bit 2) and the second lies
just under it. With step 16 the coefficients read the first sums as
-16,384 (second order) and +16,384 (third order), and after the second
accumulation they stand at -1 and 0. The case is 33,456 cycles at K = 7, so the
bench's line memory was raised from 2^15 to 2^16 lines, and the model
test's bound on the cases' total length from 125,000 to 160,000 cycles.
A flipped coefficient bit in the third strobe of ``full_scale.out.hex``
and a set status bit 0 in its third snapshot each made the limits run
fail::

   BENCH FAIL limits: line 16978: expected strobe 1 coef 4000 c000 4000
   4000 c000 4000 c001, got strobe 1 coef 4000 c000 4000 4000 c000 4000
   c000 (case full_scale, at 59576854)

``make cases`` lacked the clock and ring periods that the generator
requires, so the target now reads them from each level's design file.

6 Result
========

The results are given in the following table. The simulation time is the
sign-off command's ``rtl_simulation_s`` over all twelve runs, on a shared
machine.

========== ================ ================ =============== ===============
Level      Caught before    Caught after     Simulation      Coverage
                                             before, after   lines, branches
========== ================ ================ =============== ===============
nlc_asap7  23 of 30, 19/20  23 of 30, 19/20  4.9 s, 7.0 s    99.3%, 96%
nlc_sg13g2 22 of 30, 19/20  22 of 30, 19/20  3.2 s, 3.8 s    99.3%, 96%
========== ================ ================ =============== ===============

The wall time of each run is given in the following table, in seconds.

============== ========= ==========
Run            nlc_asap7 nlc_sg13g2
============== ========= ==========
workload       0.110     0.074
ring           0.300     0.138
stream         0.347     0.250
config         0.412     0.142
limits         1.074     0.770
terms          0.335     0.190
reset_mid      0.159     0.098
reset_slow     0.135     0.290
reset_min      0.169     0.098
handshake      1.098     0.389
handshake_slow 1.400     0.898
handshake_ring 1.510     0.498
============== ========= ==========

The limits run grew from 71,062 to 143,027 cycles on ASAP7 and from
55,421 to 123,780 on IHP.

7 Notes
=======

Every survivor of both levels is either proved equivalent under legal
operands or flushed before use, so no bench can raise the counts, and the
mutants check stays open at 23 and 22 of 30. The saturation guard is
redundant by the arithmetic of section 3.1, and the sign-off command's own
proof cannot show that within its minute, because the bound holds only
over an accumulation of up to 2^14 frames. The disabled-term gates need an
11-cycle flush argument that its proof from zeros does not reach either.

The miter proofs live outside the repository and cover the correlator
alone. The error bound and the properties of the frame count that they
assume were argued, not proved. The control survivor 101 (``~ring_rst``
stuck at 1 in the ring copy) was not studied, since the control draw
passes at 19 of 20.
