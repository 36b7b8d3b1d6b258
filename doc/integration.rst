.. ============================================================================
.. integration.rst
.. Integration notes for the hardened levels
.. ============================================================================

=====================================
Megrez-NLC Integration Notes
=====================================

1 Design
========

Megrez-NLC is handed over as one flat hard block for each product. Every
instance estimates the nonlinearity of one ADC and returns K coefficients to
that ADC's corrector. The products and their instances are given in the
following table.

=========== =============================== ========= === ================
Level       Product                         Instances K   Ring bits (L)
=========== =============================== ========= === ================
nlc_asap7   8-channel RF-sampling receiver  8         7   200
nlc_sg13g2  2-channel radar digitizer       2         4   149
=========== =============================== ========= === ================

Each instance is placed with its south edge facing its own ADC data path,
because the stream and coefficient pins lie on that edge in order of
significance (Megrez-NLC Nonlinearity Estimator, section 10). The west edge
carries the clocks, resets, ring and scan pins. Each instance stands beside
the ADC whose samples it takes.

2 Views
=======

``make handoff`` writes the views of each level to ``build/handoff/LEVEL``
from the ECO's final database and the sign-off parasitics, and reads them
back (section 13). The files are listed in the following table.

============================== =================================================
File                           Contents
============================== =================================================
``megrez_nlc.gds``             Layout, streamed from the final database
``megrez_nlc.lef``             Abstract with pins and blockages
``megrez_nlc.v``               Final netlist with scan, without physical cells
``megrez_nlc_slow.spef``       Sign-off parasitics, slow corner
``megrez_nlc_fast.spef``       Sign-off parasitics, fast corner
``megrez_nlc_func_slow.lib``   Timing model, functional mode, slow corner
``megrez_nlc_func_fast.lib``   Timing model, functional mode, fast corner
``megrez_nlc_shift_slow.lib``  Timing model, scan shift, slow corner
``megrez_nlc_shift_fast.lib``  Timing model, scan shift, fast corner
``nlc_*_func.sdc``             Constraints of the functional mode
``nlc_*_shift.sdc``            Constraints of scan shift
============================== =================================================

Each model is written in a session that holds only its own corner's
Liberty, so the fast model carries fast clock-to-output delays. The models
are written from the mode's constraints without the driving cell and the
load, so the output arcs are tables over the load that the chip presents.
The input setup and hold arcs and the clock tree delays are scalar. They
hold at the input slews that the assumed buffer of section 5 gives at each
pin of the final layout, applied as a ramp at the pin. Those slews are
given in the following table, in ps for ASAP7 and ns for IHP, as the
largest rising or falling value.

=========== ====== ========== ========== ================
Level       Corner clk        ring_clk   Other inputs
=========== ====== ========== ========== ================
nlc_asap7   slow   38.3       28.1       9.5 to 86.8
nlc_asap7   fast   19.7       14.8       5.2 to 37.0
nlc_sg13g2  slow   0.205      0.240      0.024 to 0.225
nlc_sg13g2  fast   0.075      0.085      0.010 to 0.074
=========== ====== ========== ========== ================

A chip whose tree reaches the clock pins with a faster edge sees a shorter
tree inside the block than the models hold. A ramp at the pin reaches the
first tree buffer more slowly than the assumed buffer's edge does over the
same wire. At the IHP ``ring_clk`` pin, slow corner, the first buffer saw
0.300 ns against 0.252 ns and took 0.034 ns longer (without derates), so
the models hold slightly more tree delay than the flat sign-off timing.

The SDC files stand alone. The mean clock arrival enters as numbers, one
set for each corner, measured on the final layout with the sign-off
parasitics, and a comment line names the database and the SPEF. The
variable ``nlc_corner`` (``slow`` or ``fast``) must be set before a file is
read. Input delays are the budget plus the mean arrival, and output delays
the budget minus the mean arrival, both against the plain clock, because the
register outside the block is taken to be clocked at that mean arrival. The
crossings inside the block are applied only where the netlist is linked,
since the models already contain them.

The models carry no derates. The model writer leaves ``set_timing_derate``
out of its arcs: the IHP hold arc of ``s_raw_tdata[5]`` came out at
0.3223 ns with and without the 5% derates, the figure of its path without
derates. The chip's derates apply to the clock-to-output arcs as to any
cell, but not inside the setup and hold arcs, so the chip must keep the
margin of section 13 on its port paths.

3 Outline and pins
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

The ASAP7 level has 253 signal pins (227 south, 26 west) and the IHP level
205 (179 south, 26 west). TopMetal2 is left to the chip on IHP.

The IHP abstract states the antenna areas of each signal pin, summed from
the kit's cell LEF over the cells on the pin's net inside the block: the
gate area of the input buffers and delay cells that an input reaches, and
the diffusion area of an output's driver and of any diode on the net. It
states no partial metal area, so the chip's antenna check counts only its
own wiring up to the pin. The 16 low bits of ``s_raw_tdata`` (bits 0 to 3
of each lane) reach no cell and state no area. The ASAP7 kit has no
antenna rules and its abstract states none.

4 Clocks
========

Every instance needs both clocks, which are asynchronous to each other. The
ring clock period must not be shorter than the core clock period. The
clocks are given in the following table.

=========== ======== ============ ============ =================================
Level       Clock    Functional   Scan shift   Use
=========== ======== ============ ============ =================================
nlc_asap7   clk      943 ps       10 ns        Streams, estimator, coefficients
nlc_asap7   ring_clk 10 ns        10 ns        Ring and handshake
nlc_sg13g2  clk      5.71 ns      40 ns        Streams, estimator, coefficients
nlc_sg13g2  ring_clk 20 ns        40 ns        Ring and handshake
=========== ======== ============ ============ =================================

Each clock has one tree inside the block from its west-edge pin. The
insertion delay measured on the final layout is given in the following
table. The mean arrival is taken over all registers of the clock, with the
pin driven by the assumed buffer of section 5, whose own delay it includes.
The range is the earliest and latest register arrival from the pin that the
timing models hold. Both carry the 5% derates. ASAP7 figures are in ps and
IHP figures in ns.

=========== ======== ============= ============= ================ ================
Level       Clock    Mean, slow    Mean, fast    Range, slow      Range, fast
=========== ======== ============= ============= ================ ================
nlc_asap7   clk      252.54        148.69        213.8 to 280.3   129.4 to 161.7
nlc_asap7   ring_clk 173.02        100.77        142.0 to 191.2   84.6 to 106.9
nlc_sg13g2  clk      1.770         0.775         1.431 to 1.741   0.662 to 0.796
nlc_sg13g2  ring_clk 1.424         0.613         1.138 to 1.233   0.518 to 0.562
=========== ======== ============= ============= ================ ================

The chip's tree must reach the clock pins of the instances so that each
instance's mean arrival lines up with the external registers of its
streams, coefficients and ring hop. The port registers of band A lie within
13.4 ps (ASAP7, clk) and 0.115 ns (IHP, clk) of the mean arrival at the
slow corner (run r14).

5 Port timing
=============

Port delays are budgets against the mean clock arrival at the block's
registers. They are given in the following table, in ps for ASAP7 and ns
for IHP, for the functional mode. In scan shift every port has half the
shift period.

============================== ============ ============ ============ ============
Ports                          ASAP7 max    ASAP7 min    IHP max      IHP min
============================== ============ ============ ============ ============
Stream inputs                  377          0            2.29         0
Coefficient outputs            424          0            2.57         0
scan_in, scan_out 0 to 6       471.5        0            2.855        0
Ring inputs, ring_sdo          5000         0            10.0         0
============================== ============ ============ ============ ============

Every input is assumed to be driven by a mid-size buffer (BUFx4 on ASAP7,
sg13g2_buf_4 on IHP), and every output to see 4 fF or 21 fF. The resets
``rst_n`` and ``ring_rst_n`` are bounded by one period of their clock into
their synchronizers and carry no hold check.

6 Register ring
===============

The ring is chained across the instances of a product. The chip's ring
controller drives ``ring_sdi`` of the first instance, each ``ring_sdo``
drives ``ring_sdi`` of the next instance, and ``ring_sdo`` of the last
instance returns to the controller. ``ring_clk``, ``ring_shift``,
``ring_capture``, ``ring_update`` and ``ring_rst_n`` go to every instance
in parallel, so one command acts on all instances at the same edge. The
chain lengths are given in the following table.

=========== ===================== =========== =============== =================
Level       L = 17K + 81          Instances   Chain (bits)    Full shift
=========== ===================== =========== =============== =================
nlc_asap7   200                   8           1,600           16.0 us at 10 ns
nlc_sg13g2  149                   2           298             5.96 us at 20 ns
=========== ===================== =========== =============== =================

A shift moves bit 0 of each instance out on its ``ring_sdo``, so after a
capture the controller first receives the fields of the last instance,
from bit 0 upward, then those of the one before it. A write shifts the
whole chain and then asserts ``ring_update`` once, which loads every
instance. The commands are sampled on the rising edge of ``ring_clk``
(Megrez-NLC Nonlinearity Estimator, section 6.1), with capture winning
over shift. A capture returns the new snapshot from the copy edge of the
handshake that follows a coefficient update, within about 10 ring cycles of
the update (section 7 there).

At the chain, the commands and ``ring_sdi`` have half a ring period before
the mean ring clock arrival and no hold margin beyond zero, and
``ring_sdo`` is driven from a register with half a ring period to the next
instance. Each hop from one ``ring_sdo`` to the next ``ring_sdi`` is
therefore a ring-clock path of one period at the chip, and its hold must be
checked there with the instances' ring clock arrivals.

7 Resets
========

Both resets are active low, asynchronous at the pin, and synchronized inside
by two flip-flops. Both clocks must run during either reset. The minimum
low times are given in the following table, worked out at the nominal
clocks (Megrez-NLC Nonlinearity Estimator, section 8).

=========== ========================= ============== ==============
Reset       Minimum low time          ASAP7          IHP
=========== ========================= ============== ==============
rst_n       8 clk + 4 ring_clk        47.5 ns        125.7 ns
ring_rst_n  4 ring_clk + 4 clk        43.8 ns        102.8 ns
=========== ========================= ============== ==============

After a core reset the coefficient port shows zero with the strobe low from
the third ``clk`` edge at which ``rst_n`` is sampled low, and the first two
accumulations run on the default configuration. What the port shows before
that edge, and why a corrector must not take the strobe while ``rst_n`` is
low, is given in section 8 of the specification (Megrez-NLC Nonlinearity
Estimator).

8 Scan
======

Scan runs in the ``shift`` mode, with ``scan_en`` held high and both clocks
at the shift period of section 4. Chains 0 to 6 are on ``clk`` and chain 7
on ``ring_clk``, with the lengths given in the following table. Chains are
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

9 Supplies
==========

Each instance has one ``VDD`` and one ``VSS`` pin, with shapes on M8 and M9
(ASAP7) or TopMetal1 (IHP). The chip grid must connect to every strap of
both pins. The static IR drop of the block was signed off with every supply
pin shape as a feed, so the chip's own drop up to the pins must stay within
the share given in the following table.

=========== ========== ======================== ======================
Level       Limit      Block, worst rail        Left to the chip
=========== ========== ======================== ======================
nlc_asap7   2%         0.51% (VSS), run r14     1.49%
nlc_sg13g2  3%         0.148% (VDD), run r14    2.852%
=========== ========== ======================== ======================

10 Power
========

The power of one instance comes from the sign-off power check on the
testbench's workload run at the typical corner (``runs/signoff.csv``). The
figures per instance and per product are given in the following table.

=========== ====== ================= =========== ==================
Level       Run    Per instance      Instances   Per product
=========== ====== ================= =========== ==================
nlc_asap7   r14    24.4 mW           8           194.9 mW
nlc_sg13g2  r14    79.4 mW           2           158.8 mW
=========== ====== ================= =========== ==================

11 Coefficients and loop latency
================================

The corrector sees the coefficients on ``m_coef_tdata``, coefficient k at
bits 16k+15 to 16k, and the strobe ``m_coef_tvalid``, high for exactly one
``clk`` cycle in which the new set first appears. The port is registered
and holds its value between updates. In steady state without gaps the strobe
comes every 2^m cycles, 256 to 16,384 cycles for m from 8 to 14.

The corrector must present the corrected frame of a raw frame six cycles
after it, and should apply the coefficients that are on the port in the
cycle in which it presents the corrected frame. The loop latency, from the
last frame of an accumulation on the input pins to its coefficients on the
output pins, is 8 cycles against a limit of 9 (workload runs of r14). The corrector's own delay adds to this.

12 Terms
========

The first K entries of the term table are built, terms 0 to 6 on ASAP7 and
0 to 3 on IHP. In the table, u0 is the current raw sample (its top eight
bits) and u1 to u3 the samples before it (Megrez-NLC Nonlinearity
Estimator, section 3.1). The terms are given in the following table.

===== ========== ===== ========== ==========
Term  Expression Order nlc_asap7  nlc_sg13g2
===== ========== ===== ========== ==========
0     u0^2       2     built      built
1     u0^3       3     built      built
2     u0 u1      2     built      built
3     u0^2 u1    3     built      built
4     u0 u1^2    3     built
5     u0 u2      2     built
6     u0^2 u2    3     built
===== ========== ===== ========== ==========

13 Read-back
============

``make handoff`` reads every view back after writing it and exits non-zero
on any failure. The abstract is read with the kit's technology LEF and its
outline, pin edges, pin layers and supply pin layers are compared with
section 3. The netlist is linked against the kit's Liberty of the slow
corner. On IHP every output pin must state a diffusion area and every
input that reaches a cell in the netlist a gate or diffusion area, while
an input that reaches none must state neither. Each model is timed in OpenSTA in a wrapper with the hand-off SDC of
its mode at its corner, and its port slacks are compared with those of the
flat sign-off run (``build/signoff/LEVEL/timing/MODE/CORNER``).

The tolerance of that comparison is worked out for each port. The sign-off
SDC times the port delays from the register nearest the mean, at its late
arrival for the maximum and its early arrival for the minimum, while the
hand-off SDC takes the mean. This spread s is measured at each corner. A
model holds one delay where the flat run derates launch and capture apart
by the derate d (0.05). For an output the check moves by d times the
clock-to-output delay. For an input it moves by d times the tree L plus the
data path D, and because the setup arc S equals D - L plus a setup time,
D + L is at most 2L + abs(S). The tolerance is therefore s + d(2L + abs(S))
for an input and s + d times the clock-to-output delay for an output, with L
the model's latest tree delay. The resets, whose sign-off bound is a
``set_max_delay`` without clock latency, and ports whose flat path ends on a
clock-gate enable are reported but not compared.

``make handoff-faults`` runs the read-back on a copy of the abstract with
one south pin moved to the west edge (and on IHP the antenna areas of one
input removed) and with each mode's slow model given as the fast one, and
succeeds only if every fault is caught.

The results of the functional mode in the release run r16 are given in the
following table, in ps for ASAP7 and ns for IHP. Each row gives the port
with the worst flat slack and the port with the largest gap against its
tolerance. The shift models give the same largest gaps.

=========== ====== ====== ====================== ======= ======= ================ ====== =========
Level       Corner Check  Worst port             Flat    Model   Largest gap at   Gap    Tolerance
=========== ====== ====== ====================== ======= ======= ================ ====== =========
nlc_asap7   slow   setup  scan_out[6]            188.3   166.4   ring_shift       43.6   49.8
nlc_asap7   slow   hold   scan_in[7]             19.93   45.07   scan_in[7]       25.1   37.3
nlc_asap7   fast   setup  scan_out[6]            311.5   298.8   ring_shift       29.7   31.1
nlc_asap7   fast   hold   scan_in[5]             8.374   25.71   scan_in[7]       13.4   20.4
nlc_sg13g2  slow   setup  scan_in[3]             1.264   1.497   ring_capture     0.402  0.399
nlc_sg13g2  slow   hold   s_raw_tdata[43]        0.348   0.524   s_raw_tdata[5]   0.212  0.281
nlc_sg13g2  fast   setup  scan_in[6]             2.107   2.213   ring_capture     0.165  0.158
nlc_sg13g2  fast   hold   s_raw_tdata[16]        0.072   0.139   scan_in[7]       0.061  0.107
=========== ====== ====== ====================== ======= ======= ================ ====== =========

The ASAP7 read-back passes. The IHP read-back fails on setup at
``ring_capture`` in both modes, by 3 ps at the slow corner and 7 ps at the
fast one. The flat path from that pin runs through ten placement buffers
to a ring register (4.86 ns without derates at the slow corner), so the
derates that the models lack make up 0.308 ns of the 0.402 ns gap and the
spread 0.071 ns. The remaining 0.023 ns arises at the ``ring_clk`` pin,
where the models take a ramp in place of the assumed buffer (run r16,
section 4). The tolerance leaves that part out. The port's setup
slack is over 4 ns in either case.

Before the models took the input slews (run r15 and earlier), the IHP
read-back failed instead on input hold at the slow corner, 0.282 ns at
``s_raw_tdata[5]`` against 0.270 ns. The ideal edge at the pin had made
the first ``clk`` buffer 0.09 ns faster than the assumed buffer's edge.

The models read better than the flat run by up to the gaps in the table,
so a chip that closes its port paths on them keeps those gaps as margin
(section 14).

14 Known issues
===============

Release 1.0 is not signed off. The items that stay open on each product,
and what the chip does about them, are given in the following table.

=========== ================================ ===============================================
Product     Open item                        Action at the chip
=========== ================================ ===============================================
nlc_asap7   Mutant survivors, 7 of 30        None. No survivor changes a pin or the readback
nlc_asap7   Models without the block derates Keep the margins of the second table
nlc_sg13g2  Mutant survivors, 8 of 30        None. No survivor changes a pin or the readback
nlc_sg13g2  Models without the block derates Keep the margins of the second table
nlc_sg13g2  ``ring_capture`` read-back gap   Keep 0.402 ns (slow) and 0.165 ns (fast) of
                                             setup margin at ``ring_capture``
=========== ================================ ===============================================

The mutants check needs 26 of 30 injected faults caught, and the bench
catches 23 on ASAP7 and 22 on IHP. Five survivors of both products sit
in the saturation guard of the correlators, whose changed compares fire
only from a sum of 2,080,112,640. The error word is at most 2^16 in
magnitude and an accumulation holds at most 2^14 frames, so a legal sum
stays within 2^30 and the guard never acts. The miter proofs in
``tests/formal/mutants`` (``make formal``) show for each of these
correlator copies that its sums and flag equal the design's under legal
operands, and a control copy that legal sums do reach fails as it must.
Two survivors hold the clock gates of a disabled term open. The registers
that they load are overwritten by the 11 frames that follow the term's
enable before any correlator reads them. On IHP the eighth survivor
forces the closing enable of term 1 in status bit 0, which changes the
bit only after a saturated accumulation and so needs the same sum. The
proofs cover the correlator alone. The error bound and the frame count
that they assume, and the flush of the disabled-term gates, were argued
from the design and not proved (run r12).

The timing models carry no on-chip variation of the block, because the
model writer leaves the 5% derates of the sign-off run out. A model
therefore reads better than the flat sign-off timing of the same port.
The largest such gap of each corner and check, taken over the compared
ports in run r16, is given in the following table (ps on ASAP7, ns on
IHP). The ``func`` and ``shift`` models gave the same figures, and the
resets and ports whose flat path ends at a clock-gate enable were not
compared.

=========== ====== ========== ========== ===================================
Product     Corner Setup      Hold       Largest gap at
=========== ====== ========== ========== ===================================
nlc_asap7   slow   43.6       25.1       ``ring_shift``, ``scan_in[7]``
nlc_asap7   fast   29.7       13.4       ``ring_shift``, ``scan_in[7]``
nlc_sg13g2  slow   0.402      0.212      ``ring_capture``, ``s_raw_tdata[5]``
nlc_sg13g2  fast   0.165      0.061      ``ring_capture``, ``scan_in[7]``
=========== ====== ========== ========== ===================================

A chip that times the block from the models keeps these gaps as margin on
every port path at that corner and check, in both modes, or times the
instances flat with the netlist and the SPEF, which needs no margin.

On IHP the read-back fails at ``ring_capture``, where the setup gap of
0.402 ns (slow) and 0.165 ns (fast) exceeds the tolerance of 0.399 ns and
0.158 ns. The gap is 0.308 ns of derates, 0.071 ns of spread of the
reference register and 0.023 ns at the ``ring_clk`` pin, where the model
takes a ramp and the chip drives the pin's load of 0.12 to 0.14 pF. The
port has over 4 ns of setup slack, so the margin of the table costs the
chip nothing there.

15 Release 1.1
==============

Release 1.1 is ECO 1 on the layout of release 1.0 (specification section
13). The corrector must take the coefficient range of -32,767 to +32,767,
and status bit 1 is also set by a sum of exactly -32,768 (interface
section 1). The ports, pin order, outline, clock tree and every timing
target are those of release 1.0, which the ECO's sign-off run holds
against the 1.0 database. The hand-off views of release 1.1 are written
from the ECO's database by ``make handoff HANDOFF_VARIANT=eco1`` to
``build/handoff/LEVEL_eco1``, with the same files as release 1.0.

Release 1.1 is not signed off either. Its open items and what the chip
does about them are given in the following table.

=========== ================================ ===============================================
Product     Open item                        Action at the chip
=========== ================================ ===============================================
nlc_asap7   Mutant survivors, 6 of 30        As in section 14
nlc_asap7   Nets rerouted, 1,283 of 1,274    None. A goal of the ECO's own size
nlc_sg13g2  Mutant survivors, 8 of 30        As in section 14
nlc_sg13g2  ``ring_capture`` read-back gap   As in section 14. The gap is 0.402 ns (slow)
                                             and 0.166 ns (fast) at release 1.1
=========== ================================ ===============================================

The project's scan checks pass on the 1.1 layouts of both levels (run
r18). The timing models of release 1.1 carry no block derates either. The
largest gaps between model and flat sign-off timing that the read-back of
release 1.1 measured in run r18 are given in the following table (ps on
ASAP7, ns on IHP), and the chip keeps them as margin as in section 14.
Both modes gave the same figures.

=========== ====== ========== ========== ===================================
Product     Corner Setup      Hold       Largest gap at
=========== ====== ========== ========== ===================================
nlc_asap7   slow   43.7       44.8       ``ring_shift``, ``s_cor_tvalid``
nlc_asap7   fast   29.9       13.3       ``ring_shift``, ``scan_in[7]``
nlc_sg13g2  slow   0.402      0.213      ``ring_capture``, ``s_raw_tdata[5]``
nlc_sg13g2  fast   0.166      0.061      ``ring_capture``, ``scan_in[7]``
=========== ====== ========== ========== ===================================
