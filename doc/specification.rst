.. ============================================================================
.. specification.rst
.. Megrez-NLC block specification
.. ============================================================================

==========================================
Megrez-NLC Nonlinearity Estimator
==========================================

1 Design
========

Megrez-NLC estimates the static and memory nonlinearity of a wideband
receiver ADC in the background. It watches the raw ADC samples and the
corrector's output, band-limits both to a monitored band that carries no
signal, correlates the residual in that band with K basis terms and returns K
coefficients to the corrector once per accumulation. The corrector lies
outside the block, so the block is one half of a closed loop whose delay is
part of this specification.

One SystemVerilog RTL is hardened as one flat, logic-only block for two
products. The number of terms K is the only sizing parameter. It is the top
parameter ``TERMS`` of module ``megrez_nlc``, set by the define ``NLC_TERMS``
in each level's design file and flow configuration, and may lie between 4
and 12.

The two products are listed in the following table.

========== ============ ============ ==== ================= ========== ==========
Level      Product      Kit          K    Core clock        Ring clock Shift clock
========== ============ ============ ==== ================= ========== ==========
nlc_asap7  8-ch RF SoC  asap7        7    943 ps, SS 0.63 V 10 ns      10 ns
                                          100 C
nlc_sg13g2 2-ch radar   ihp-sg13g2   4    5.71 ns, slow     20 ns      40 ns
                                          1.08 V 125 C
========== ============ ============ ==== ================= ========== ==========

The planned sizes are about 46,000 cells on ASAP7 and 29,000 cells on IHP.
K was set from the first synthesis to come nearest these figures. At the
plan's K of 10 and 6 the levels gave 67,694 and 44,335 logic cells, so K is
7 on ASAP7 and 4, the smallest allowed, on IHP (``runs/``).

Trial synthesis corrects the planned size of the IHP level. At K = 4 it
gives 31,686 logic cells with the flow's early ABC pass and 39,501 without
it (runs r01 and r03), and the level is built without that pass, so its
planned size is about 39,500 logic cells.

2 Ports
=======

A frame holds four consecutive samples. Lane 0 is the oldest sample of the
frame and lane 3 the newest. The ports are listed in the following table.

================ === ====== ======== ==================================================
Port             Dir Width  Clock    Description
================ === ====== ======== ==================================================
clk              in  1               Core clock
rst_n            in  1      async    Core reset, active low, synchronized inside
s_raw_tvalid     in  1      clk      Raw frame valid
s_raw_tdata      in  48     clk      Raw lane l at bits 12l+11 to 12l
s_cor_tvalid     in  1      clk      Corrected frame valid
s_cor_tdata      in  64     clk      Corrected lane l at bits 16l+15 to 16l
m_coef_tvalid    out 1      clk      Coefficient strobe, one cycle per update
m_coef_tdata     out 16K    clk      Coefficient k at bits 16k+15 to 16k
ring_clk         in  1               Ring clock
ring_rst_n       in  1      async    Ring reset, active low, synchronized inside
ring_shift       in  1      ring_clk Shift the ring register one bit
ring_capture     in  1      ring_clk Load readback and configuration into the ring
ring_update      in  1      ring_clk Load the configuration from the ring register
ring_sdi         in  1      ring_clk Serial data from the previous block
ring_sdo         out 1      ring_clk Serial data to the next block, from a register
scan_en          in  1               Scan shift enable
scan_in          in  8               Scan chains 0 to 6 on clk, chain 7 on ring_clk
scan_out         out 8               Scan chain outputs, tied low in the RTL
================ === ====== ======== ==================================================

Both streams are valid-only AXI4-Stream with no ready. The data path beside
the block sends one frame per cycle. A raw frame leads its corrected frame by
exactly six cycles: the raw frame presented in cycle t-6 and the corrected
frame presented in cycle t form one frame pair, whatever their valid bits.

All samples and coefficients are two's complement. Raw samples are 12 bits,
corrected samples and coefficients 16 bits.

3 Arithmetic
============

All arithmetic is two's complement. Every right shift is arithmetic, so a
truncation rounds toward minus infinity. ``sat_n(x)`` limits x to the range of
an n-bit signed number.

3.1 Basis terms
---------------

Sample j of the raw stream gives ``u(j) = raw(j) >>> 4``, the top eight bits
as a signed number in -128 to 127. Samples are numbered in stream order, so
lane l of frame n is sample 4n + l. In the term table, ``u0 = u(j)``,
``u1 = u(j-1)``, ``u2 = u(j-2)`` and ``u3 = u(j-3)``. For lane 0 the earlier
samples are lanes 3, 2 and 1 of the previous frame.

The table has twelve entries, and the first K are built. Each third-order
term is a second-order product times one more sample, as the last column
shows. The terms are listed in the following table.

===== ========== ============== ===============
Term  Expression Order          Built as
===== ========== ============== ===============
0     u0^2       2              u0 * u0
1     u0^3       3              (u0^2) * u0
2     u0 u1      2              u0 * u1
3     u0^2 u1    3              (u0^2) * u1
4     u0 u1^2    3              (u0 u1) * u1
5     u0 u2      2              u0 * u2
6     u0^2 u2    3              (u0^2) * u2
7     u0 u1 u2   3              (u0 u1) * u2
8     u0 u3      2              u0 * u3
9     u0^2 u3    3              (u0^2) * u3
10    u0 u2^2    3              (u0 u2) * u2
11    u0 u3^2    3              (u0 u3) * u3
===== ========== ============== ===============

A second-order product is the full 16-bit signed product. A third-order
product is the full 16-bit second-order product times an 8-bit sample, which
fits in 22 bits. Each term is truncated to a 12-bit basis word:

* second order: ``b = p2 >>> 4`` (bits 15 to 4 of the product),
* third order: ``b = p3 >>> 10`` (bits 21 to 10 of the product).

The second-order products u0^2, u0 u1, u0 u2 and u0 u3 are shared. A shared
product is clocked whenever any term that reads it is enabled. At K = 7 the
generator holds 12 second-order and 16 third-order multipliers, at K = 4
eight and eight.

3.2 Filters
-----------

All K+1 filters share four 6-bit signed taps h0 to h3, with h(7-i) = h(i).
A filter gives one output per frame, from the window w0 to w7 of eight
samples: w0 to w3 are lanes 0 to 3 of the previous frame and w4 to w7 are
lanes 0 to 3 of the current frame. The output is

``y = h0 (w7 + w0) + h1 (w6 + w1) + h2 (w5 + w2) + h3 (w4 + w3)``

computed exactly. The widths are given in the following table.

=============== ======== ======== =========== ==========
Filter          Input    Pair sum Tap product Sum
=============== ======== ======== =========== ==========
Corrected       16 bits  17 bits  23 bits     25 bits
Basis           12 bits  13 bits  19 bits     21 bits
=============== ======== ======== =========== ==========

The corrected filter gives the error word ``e = y >>> 7``, 18 bits signed
(w = 18). Each basis filter k gives only the ternary sign of its output:
``s(k) = +1`` for y > 0, ``-1`` for y < 0 and ``0`` for y = 0. A filtered term
of exactly zero therefore contributes nothing to its correlator.

3.3 Correlators
---------------

Each frame that is accumulated gives correlator k the product
``x(k) = s(k) * e``, which is e, -e or 0. The first frame of an accumulation
loads ``acc(k) = x(k)``. Every later frame sets
``acc(k) = sat_32(acc(k) + x(k))``. Since ``|e| <= 2^16`` and an
accumulation holds at most 2^14 frames, a sum lies within -2^30 to +2^30,
and both ends are reached with ``e = +2^16``. The saturation is therefore a
guard that in-range operation never reaches. The testbench case
``full_scale`` reaches both ends in one accumulation with ``e = +2^16``, the
second-order sums at -2^30 and the third-order sums at +2^30, and in the
next, with ``e = -65,534``, the sums +1,073,709,056 and -1,073,709,056.
Every correlator updates its 32-bit sum in every cycle in which a frame is
accumulated, so the block takes one frame per cycle.

3.4 Band power
--------------

The residual band power is accumulated beside the correlators from ``e^2``, in
an unsigned sum of 2w + 14 = 50 bits that cannot overflow within 2^14 frames.
The first frame of an accumulation loads the sum. At the end of an
accumulation the reported power is ``min(sum >> m, 2^32 - 1)``, 32 bits
unsigned. A status bit records that the minimum took the limit. The squarer
and this sum are off the loop path.

3.5 Update
----------

At the end of an accumulation the dump stage forms
``d(k) = sat_16(acc(k) >>> step)`` and the coefficient stage forms

``c'(k) = sat_16(l(k) + d(k))`` for an enabled term, and ``c'(k) = 0`` for a
disabled one,

where ``l(k) = c(k)`` for leak = 0 and ``l(k) = c(k) - (c(k) >>> leak)``
otherwise. l(k) always fits in 16 bits. Because c(k) changes only at an
update, l(k) is formed and registered between updates, and the coefficient
stage holds one addition and the saturation.

The dump and coefficient stages use the step, leak and term enables of the
accumulation that is being closed. These fields change for the update path
only after the closing coefficients are registered, so a configuration that
is applied at the same boundary never scales the closing sum.

The coefficients suit a corrector that subtracts the weighted sum of the
basis terms. The reference corrector of the model and the testbench forms
each corrected sample as

``cor(j) = sat_16(16 raw(j) - ((sum over k of c(k) b(k, j)) >>> 10))``

where b(k, j) is the basis word of term k for sample j. A positive
correlation between the residual and a term therefore raises that term's
coefficient. The reference corrector presents the corrected frame of a raw
frame six cycles after it, and uses the coefficients that are on
``m_coef_tdata`` in the cycle in which it presents that corrected frame. A
disabled term contributes nothing because its coefficient is zero.

4 Pipeline and loop latency
===========================

Edge t is the rising clock edge on which the corrected frame of a pair is
taken into its input register, at the end of cycle t, the clock period in
which the frame is on the pins. The raw frame of the pair was taken six
edges earlier. The stages are given in the following table.

====== =============================== ====================================
Edge   Corrected path                  Raw path
====== =============================== ====================================
t-6                                    R0 raw input and previous-frame register
t-5                                    R1 second-order products, sample delays
t-4                                    R2 third-order partial products
t-3                                    R3 third-order sum, basis words
t-2                                    R4 pre-add (current and previous frame)
t-1                                    R5 tap products
t      C0 corrected input and delay    R6 filter sum, ternary sign
t+1    C1 pre-add                      sign delay
t+2    C2 tap products                 sign delay
t+3    C3 filter sum, error word       sign delay
t+4    C4 error broadcast, frame count sign at the correlators
t+5    C5 accumulate, band power in
t+6    C6 dump
t+7    C7 coefficient register, strobe
====== =============================== ====================================

The loop latency counts registers from the input pins to the output pins.
The last frame of an accumulation is on the input pins in the cycle before
edge t, and its coefficients and the strobe are on the output pins from edge
t+7, so the latency is 8 cycles against the limit of 9. No stage may be added
to the corrected path. Stages may be added to the raw path only at the cost
of more sign delay registers, and to the band power path freely.

The band power path runs beside C5 to C7 and may take more stages. Its mean
is ready before the snapshot described in section 7 is loaded.

5 Frame qualification and accumulation
=======================================

5.1 Qualified frames
--------------------

A frame pair is qualified only if every sample in its filter windows and
basis history was valid: the corrected frames of cycles t and t-1 and the
raw frames of cycles t-6, t-7 and t-8 all had their valid bit set. A gap
therefore delays the end of an accumulation and never corrupts it. After a
core reset no frame is qualified until this history has refilled, which
takes three raw frames and two corrected frames.

5.2 Accumulation count
----------------------

The frame count is kept at C4. A qualified frame that is not held out by the
settle rule below is accumulated. An accumulation is exactly 2^m accumulated
frames, m from 8 to 14. The first of them loads the sums, and the last one
closes the accumulation: its dump follows at C6 and its coefficients and the
strobe at C7. The next accumulated frame is the first of the next
accumulation, so no frame is lost at a boundary. In steady state with no
gaps the strobe therefore comes every 2^m cycles.

5.3 Applying a configuration
----------------------------

The core holds three configurations: the pending one, delivered by the ring
handshake; the one in force, used by the filters, the term enables and the
frame count; and the closing one, used by the dump and coefficient stages.

At the C4 edge that counts the last frame of an accumulation, the pending
configuration becomes the one in force. At the C7 edge that registers the
closing coefficients, the configuration in force becomes the closing one.

A configuration written to the ring therefore reaches the core at the
handshake after the next update and is in force from the end of the
accumulation after that, so it takes effect from the second boundary after
the first update that follows the write. After a core reset, the first two
accumulations run on the defaults.

If any field of the configuration in force changes at a boundary, the frames
of the next S = 11 cycles at C4 are not accumulated, valid or not. S covers
the raw path from R1 to the correlators, the previous-frame half of the
filter window and one register stage for the replicated configuration, so
every accumulated frame is computed entirely under one configuration from
registers that were clocked throughout. If no field changes, no frame is held
out.

6 Register ring
===============

6.1 Commands
------------

The ring is a daisy chain through every instance, in the manner of a test
data register. Each block holds a ring register of L = 17K + 81 bits (200 at
K = 7, 149 at K = 4). The commands are sampled on the rising edge of
``ring_clk`` as in the following table.

======= ======= ====== ===================================================
capture shift   update Result at the edge
======= ======= ====== ===================================================
1       x       x      Ring register loads the configuration and readback
0       1       x      Ring register shifts one bit toward ring_sdo
x       x       1      Configuration loads the write fields of the ring
                       register as it was before the edge
======= ======= ====== ===================================================

Capture wins over shift. Update reads the ring register as it was before the
edge, so capture with update loads the old configuration into the ring
register while the configuration takes the old ring contents. A shift moves
bit i+1 into bit i, ``ring_sdi`` into bit L-1, and bit 0 appears on
``ring_sdo``, which is driven from a register.

6.2 Fields
----------

The fields lie from bit 0, the first to leave on ``ring_sdo``, as in the
following table.

========= ============= ========== ================================================
Field     Bits          Access     Meaning
========= ============= ========== ================================================
taps      23:0          write      h0 at 5:0, h1 at 11:6, h2 at 17:12, h3 at 23:18
step      28:24         write      Step 2^-step, 0 to 31
leak      32:29         write      Leakage 2^-leak, 0 for none
frames    36:33         write      m; a value below 8 is taken as 8, above 14 as 14
enable    36+K:37       write      Term k enabled at bit 37+k
coef      36+17K:37+K   read       Coefficient k at bits 37+K+16k upward
power     68+17K:37+17K read       Mean band power of the snapshot
sequence  76+17K:69+17K read       Update count of the snapshot, modulo 256
status    80+17K:77+17K read       See the following table
========= ============= ========== ================================================

Capture loads the write fields with the configuration as it is stored, so an
out-of-range m reads back clamped. Status bit 0 follows the correlators'
saturation, which in-range operation never reaches (section 3.3). The
snapshot is loaded after the closing band power is ready, a few cycles
after the strobe. Its exact cycle is not specified, and the readback
register takes the whole new snapshot at the copy edge of step 2 in
section 7. The status bits are listed in the following table.

==== ====================================================================
Bit  Meaning in the snapshot
==== ====================================================================
0    An enabled correlator saturated during the closed accumulation (a guard)
1    The coefficient stage saturated a coefficient at this update
2    The reported power took its 32-bit limit
3    The closed accumulation ran under a configuration from the ring
==== ====================================================================

The defaults, after either reset, are taps 0, step 0, leak 0, m = 8 and every
term disabled.

7 Handshake and readback
========================

The core and the ring domain exchange data in one four-phase handshake, with
``req`` from the core and ``ack`` from the ring side, each through a two-flop
synchronizer.

1. After a coefficient update, if no handshake is in progress, the core
   loads the snapshot register (coefficients after the update, reported
   power, sequence and status) and raises req.
2. The ring side, seeing req high and ack low, copies the snapshot register
   into its readback register and its configuration into the hold register,
   and raises ack. The copy takes the configuration as it was before that
   edge.
3. The core, seeing ack high, takes the hold register into its pending
   configuration and drops req.
4. The ring side, seeing req low, drops ack. The core, seeing ack low, ends
   the handshake.

An update whose snapshot load finds a handshake in progress loads no
snapshot, so the readback is then older, which the sequence field shows.
The snapshot register changes only while the handshake is idle and the hold
register only at step 2, so neither is reset. A slow or stopped ring clock only leaves the
readback older and the pending configuration unchanged. At nominal clocks a
handshake takes about 10 ring cycles (95 ns on ASAP7, 200 ns on IHP), well
inside the shortest accumulation of 256 cycles.

The first handshake after either reset loads a fresh snapshot. The minimum
core reset length in section 8 makes sure that the ring side is idle, with
its synchronizer flushed, when the core leaves reset, so no request from
before the reset can be served afterwards.

The ring clock period must not be shorter than the core clock period.

8 Resets
========

Each reset is synchronized in its own domain by two flip-flops and then acts
synchronously. The logic of a domain is in reset from the third rising edge
at which its reset input is sampled low until the second rising edge at which
it is sampled high, both included. Commands and frames presented at those
edges are ignored. Every clock gate of the domain is opened while its reset
is active, so the reset reaches every register.

A core reset clears the valid history, the frame count, the correlator and
power control, the coefficients, the configurations (to the defaults) and
the core side of the handshake. The coefficient port shows zero with the
strobe low from the third ``clk`` edge at which ``rst_n`` is sampled low.
Before that edge the port still shows the running logic, and after power-up
it is unknown, so a corrector must not take ``m_coef_tvalid`` while
``rst_n`` is low. Frames are ignored until the history refills. A ring
reset clears the ring register, the configuration, the readback register and
the ring side of the handshake. The core then receives the default
configuration at its next handshake.

The minimum reset lengths are given in the following table. Both clocks must
run during either reset. A shorter reset has no defined outcome.

=========== ========================================== ===============================
Reset       Minimum low time                           Covers
=========== ========================================== ===============================
rst_n       8 clk periods + 4 ring_clk periods         Synchronizer, gates, ring side of
                                                       a handshake in flight, ack sync
ring_rst_n  4 ring_clk periods + 4 clk periods         Synchronizer, gates, core's ack
                                                       synchronizer
=========== ========================================== ===============================

The core reset must cover the ring side because a request from before the
reset may still sit in the ring side's synchronizer. Held for four ring
periods, req low reaches the ring side, which drops ack, and the core's ack
synchronizer is flushed before the core leaves reset.

9 Clocks, gating and modes
==========================

``clk`` and ``ring_clk`` are asynchronous to each other. The crossings are
req and ack through ``nlc_sync``, the snapshot and hold registers as
qualified data, and the two resets through ``nlc_reset_sync``.

Clock gates (``nlc_clock_gate``) cut the clock to a disabled term's basis,
filter and sign registers, to each correlator except when a frame is
accumulated for an accumulation in which its term is enabled, to the
coefficient registers except at an update, and to the ring register except
during shift and capture. A shared second-order
product is gated by the OR of the enables of the terms that read it. Every
gate is also opened by its domain's synchronized reset and by ``scan_en``.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at the shift period. Every flip-flop is a scan flip-flop with
synchronous reset. Chains 0 to 6 hold ``clk`` registers and chain 7 the
``ring_clk`` registers, so no chain mixes clocks, and no chain ends on a
synchronizer's first stage.

10 Floorplan
============

The outline is a 2:1 rectangle with the long edge south, toward the data
path. It was sized once, from the scan netlist of the RTL at its freeze
(commit 366877c), and is fixed in the floorplan script, so that a later
netlist change cannot move it. The core was made large enough for the
synthesized netlist, with every flip-flop counted at its scan cell's area
and without buffers, to fill 58% of it. The die adds a margin of four rows
(ASAP7) or two rows (IHP) on the south and north edges for the pins'
escapes, and is twice as wide as it is high. The west margin is an even
number of sites, because the ASAP7 M1 tracks repeat every two sites.

The frozen outline is given in the following table.

========== ============ ============== ==================== ========== ===========
Level      Netlist area Die (um)       Core (um)            Core area  Utilization
           (um2)                       x0 y0 x1 y1          (um2)      at freeze
========== ============ ============== ==================== ========== ===========
nlc_asap7  6,631.5      154.44 x 77.22 0.972 1.080          11,434.2   58.00%
                                       153.306 76.140
nlc_sg13g2 579,535.7    1436.4 x 718.2 6.720 7.560          999,274    57.99%
                                       1428.000 710.640
========== ============ ============== ==================== ========== ===========

The die areas, 11,926 um2 and 1,031,623 um2, are the sign-off limits on
``die_area_um2``. The floorplan check reports the utilization that the
current netlist starts at within this outline.

The stream and coefficient pins lie on the south edge in order of
significance from the west end. At each significance s from 0 to 15 come the
four corrected lanes of bit s, then the four raw lanes of bit s-4 (for s from
4 to 15), then the K coefficients of bit s. ``s_raw_tvalid``,
``s_cor_tvalid`` and ``m_coef_tvalid`` close the row at the east end. The
ring, clock, reset and scan pins lie on the west edge.

Bands run east to west, and x follows significance in every band. From the
south edge they are placed as in the following table.

==== ===========================================================
Band Contents
==== ===========================================================
A    Port registers: stream inputs and coefficient registers
B    Corrected filter, its delay line in slice rows
C    Error broadcast, correlators, band power, dump
D    K basis filters, one slice-row group each
E    Basis generator and raw history
West Ring register, configuration, handshake, reset synchronizers
==== ===========================================================

The filter delay lines, accumulators and coefficient registers are placed by
script in slice rows that follow the pin order. After timing repair each lies
within 2 um (ASAP7) or 10 um (IHP) of its scripted site.

11 Power and clock
==================

On ASAP7 the rails are on M1 and M2, a sparse M5 and M6 mesh picks them up,
and M8 and M9 straps are the block's supply pins. Signals use M2 to M7. On IHP
the rails are on Metal1 and TopMetal1 straps are the supply pins. Signals use
Metal2 to Metal5, and TopMetal2 is left to the chip. The static drop limits
are 2% (ASAP7) and 3% (IHP) per rail.

Each clock has one tree from its west-edge pin. The clock arrivals at the
port registers of band A are held within 5% of the period or 30 ps (ASAP7),
or 2% of the period or 300 ps (IHP), of the mean arrival at all ``clk``
registers. ASAP7 uses LVT for flip-flops and the tree, with SLVT at most 32%
of cells.

12 Verification figures
=======================

The workload run of the testbench prints ``FIGURE frames_per_cycle``
(accumulated frames over cycles in steady state, at least 1.0) and
``FIGURE loop_latency_cycles`` (cycles from the last frame of an accumulation
on the input pins to its coefficients on the output pins, 8 by design and at
most 9).

13 ECO 1, symmetric coefficient saturation
==========================================

13.1 Change
-----------

The correctors of both products take each coefficient as a 16-bit
sign-magnitude operand, which has no code for -32,768. From release 1.1 the
coefficient stage of section 3.5 therefore forms

``c'(k) = clamp(l(k) + d(k), -32,767, +32,767)`` for an enabled term.

A sum of exactly -32,768 is clamped to -32,767 as well, and it sets status
bit 1 like any other clamp. Nothing else changes. The ports and their
order, the ring fields and L = 17K + 81, the reset values, the zero of a
disabled term, the dump stage, the loop latency of 8 cycles and every
timing target stay as in release 1.0. The dump keeps its full range, so
d(k) = sat_16(acc(k) >>> step) still takes -32,768. The coefficient range
of each release is given in the following table.

======= ================== ===================================================
Release Coefficient range  Status bit 1 set by
======= ================== ===================================================
1.0     -32,768 to +32,767 a sum outside -32,768 to +32,767
1.1     -32,767 to +32,767 a sum outside -32,767 to +32,767
======= ================== ===================================================

Because d keeps -32,768, the first update after a reset or after a term is
enabled (c = 0, so l = 0) sets status bit 1 when d saturates low and not
when it saturates high. d = -32,768 gives c' = -32,767 with the status set,
while d = +32,767 gives c' = +32,767 without it.

13.2 Implementation
-------------------

The codes of -32,768 and -32,767 differ only in bit 0, so bits 15 to 1 keep
the clamp of release 1.0, which gives 0x8000 on a negative overflow. Bit 0
is set by the overflow, by a sum of exactly -32,768, or by the sum's own bit
0. The status register takes the same two tests of every enabled term.

The test for a sum of exactly -32,768 is formed from the two registered
operands l and d in parallel with the adder. When the 17-bit sum of A and B
equals a constant M, each bit fixes the carry into the next one, so the sum
equals M exactly when every bit i satisfies
``a(i) ^ b(i) ^ m(i) = c(i)``, with c(0) = 0 and
``c(i+1) = a(i) b(i) | (a(i) | b(i)) ~m(i)``. Each bit then needs a few gates
on its own operand bits and the bit below, and one 17-input AND joins them,
so the test waits for no carry. A test placed after the finished sum would
add about 0.8 ns at the IHP slow corner and about 50 ps on ASAP7, in series
with the adder.

The setup slack of the coefficient endpoints in release 1.0 (run r16, with
sign-off extraction at the slow corner) is the change's timing budget. It is
given in the following table.

=========== =============== ================== ================ =================
Level       Bit 0 registers Status register    Every coefficient Block WNS
                                               endpoint
=========== =============== ================== ================ =================
nlc_asap7   +13.1 ps        +59.1 ps           +11.2 ps         +1.63 ps
nlc_sg13g2  +0.472 ns       +1.081 ns          +0.223 ns        +0.0668 ns
=========== =============== ================== ================ =================

13.3 Layout change
------------------

The ECO is made on the final database of release 1.0 of each level and is
written to a layout variant of its own, so that release 1.0 stays buildable
and remains the start of the comparison. A patch tool proves which of the
named registers (coefficient bit 0 of each term and the status register)
have a new next-state function in the patched RTL's synthesis, copies their
new fan-in into the database, and reuses every routed net that it proves
equal to a node of that fan-in. The gates that then drive nothing are
removed.

A new cell that drives a register is placed beside it in band A, and every
other new cell at the centre of the cells that drive it, so that the long
wire of each cone is a new net that repair can buffer. Only new and resized
cells are legalized. The nets that the ECO changed lose their wires and are
routed globally afresh, because the routes that global routing takes over
from the 1.0 database miss pins on some nets and repair stops on them. These
nets are estimated from global routing, every other net keeps its sign-off
parasitics and is held for the repair, and timing is repaired by sizing and
buffering. The changed nets are then routed in detail. The sign-off command
extracts that layout, and it is repaired once more with those parasitics,
because rerouting the changed nets has cost about 5 ps on ASAP7 before. The
two rounds are variants ``eco1_patch`` and ``eco1``.

On IHP the second round is the same script: it takes the wires off every
net of the first round, routes them globally afresh, repairs and routes
them again. On ASAP7 that reroute cost setup (-10.2 ps in run r17) and
brought the nets rerouted to 1,321, above the goal of section 13.4. There
the second round swaps thresholds (R to L to SL) of the cells on every path
below the margin of 10 ps, with the extracted parasitics, which keeps every
wire, so no net is routed again. The flavours of a cell share its outline
and pins. The resizer cannot make that repair on the routed layout: its
global routing in incremental mode took the wires off every net of each
swapped cell (236 nets for 76 swaps), and without global routes it
stopped. Registers, clock gates and clock buffers keep their cells. Repair in
every round keeps to the flow's dont-use list.

The comparison with the 1.0 database keeps the items of the following
table.

============ ==================================================================
Kept         Reason
============ ==================================================================
ports        The chip's netlist and the corrector connect to the 1.0 ports
pins         The chip's floorplan and routing use the 1.0 abstract
pin_order    The pin order follows the data path, which the chip wires to
outline      The chip's floorplan reserves the 1.0 outline
clock_tree   The port-register skew and the timing models' clock latency
             rest on the 1.0 tree, and no register is added
============ ==================================================================

The coefficient registers keep their names and their scripted sites, which
the slice-site check of the ECO variant judges.

13.4 Goals
----------

The test of one term compares 17 sum bits. Each compare takes about three
cells (the operand bits' exclusive OR, the carry term of the bit below and
the compare itself), and a 17-input AND takes about six, so a term needs
about 57 cells, and bit 0 and the status one more each. With K terms the
logic comes to about 59K cells, 413 on ASAP7 and 236 on IHP, before any of
it is shared with the 1.0 adder. Repair of the changed paths can take as
many again, so the goal is ``cells_added`` at most 118K: 826 on ASAP7 and
472 on IHP.

Each new cell drives one new net, and each of the 32 operand bits of a term
gains a load, so that about 59K + 32K = 91K nets are routed again, plus
those of cells that repair moves or resizes. With the same allowance for
repair the goal is ``nets_rerouted`` at most 182K: 1,274 on ASAP7 and 728
on IHP.

13.5 Verification
-----------------

The patch adds four cases to the case generator, and all four join the
``limits`` run of the testbench, so the bench keeps its twelve runs. Each
case checks the coefficients on the pins and every readback over the ring,
whose snapshot holds status bits 0 and 1, against the patched model. In the
second play of the run every update that stands for a whole pass of the
ring must also have been read back. The new cases are given in the following table.

============ ====== ==========================================================
Case         Loop   Content
============ ====== ==========================================================
coef_first   open   First updates from c = 0 with d = +32,767 (no status) and
                    d = -32,768 (clamped to -32,767, status set), after a
                    reset, after an enable and after a core reset
coef_exact   open   Second-order terms alone. Sums that land on +32,767 and
                    -32,767, one above +32,767, and sums of exactly -32,768
                    without and with a leak
coef_third   open   Third-order terms alone. Sums of exactly -32,768 from five
                    operand pairs with a negative l, which set every bit of l
                    and d below bit 15 both ways, and sums of 0 and -32,766
                    that leave status bit 1 clear
loop_limits  closed One term driven by the loop to -32,767, +32,767 and
                    -32,767, and held at each limit
============ ====== ==========================================================

Status bit 1 is shared by every enabled term, so ``coef_exact`` and
``coef_third`` each enable the terms of one order alone, which then take the
same sum at every update. With taps of -16 the dump of a third-order term is
minus the corrected level and never reaches -32,768, so there a sum of
exactly -32,768 needs a negative l.

The existing cases ``saturation`` and ``saturation_off`` reach -32,768 as
well, so their expected outputs change with the patch. ``make
eco1-cases-on-1.0`` builds the patched bench on the 1.0 RTL. Every case
whose files the patch changes must fail there on a mismatch at the pins or
in a readback, and every other case must pass. Given the patched RTL in
place of the 1.0 RTL (``ECO1_BENCH_RTL``), the same target fails.
