.. ============================================================================
.. interface.rst
.. Megrez-NLC ports, ring fields and request outcomes
.. ============================================================================

==============================
Megrez-NLC Interface
==============================

1 Streams
=========

The block takes one raw frame and one corrected frame in every cycle of
``clk``. Both streams are valid-only AXI4-Stream with no ready, so the block
never stalls its source. The ports are listed in the following table.

=============== === ===== ====================================================
Port            Dir Width Meaning
=============== === ===== ====================================================
s_raw_tvalid    in  1     Raw frame in this cycle is valid
s_raw_tdata     in  48    Raw lane l (12 bits) at bits 12l+11 to 12l
s_cor_tvalid    in  1     Corrected frame in this cycle is valid
s_cor_tdata     in  64    Corrected lane l (16 bits) at bits 16l+15 to 16l
m_coef_tvalid   out 1     High for one cycle with each new set of coefficients
m_coef_tdata    out 16K   Coefficient k (16 bits) at bits 16k+15 to 16k
=============== === ===== ====================================================

A frame pair is the raw frame of cycle t-6 and the corrected frame of cycle
t, always, whatever their valid bits. The corrector must therefore keep the
six-cycle lead through a gap. A frame pair counts toward an accumulation only
when it is qualified (specification section 5.1).

``m_coef_tdata`` is registered. It changes only in the cycle in which
``m_coef_tvalid`` is high, and holds its value between updates. It is zero
after a core reset until the first update. A disabled term's coefficient is
zero from the update that closes the first accumulation run with the term
disabled.

Each coefficient is a two's complement value. Its range depends on the
release, as given in the following table. Release 1.1 (ECO 1) has no code
0x8000, because the correctors take the coefficient as a sign-magnitude
operand.

======= ================== ============ ==========================================
Release Coefficient range  Codes        Status bit 1 (coefficient saturation) set
======= ================== ============ ==========================================
1.0     -32,768 to +32,767 0x8000 to    When l(k) + d(k) of an enabled term lies
                           0x7FFF       outside -32,768 to +32,767
1.1     -32,767 to +32,767 0x8001 to    When l(k) + d(k) of an enabled term lies
                           0x7FFF       outside -32,767 to +32,767, a sum of
                                        exactly -32,768 included
======= ================== ============ ==========================================

Here l(k) is the leaked coefficient and d(k) the dump of specification
section 3.5. In release 1.1 d(k) keeps its range of -32,768 to +32,767. The
first update after a core reset, or after a term is enabled, starts from
c(k) = 0, so it sets status bit 1 when d(k) saturates low and not when it
saturates high.

2 Ring
======

2.1 Commands
------------

The ring is a serial test data register, clocked by ``ring_clk``. The ring
ports are listed in the following table.

============ === =========================================================
Port         Dir Meaning
============ === =========================================================
ring_shift   in  Shift one bit toward ring_sdo at this edge
ring_capture in  Load configuration and readback into the ring register
ring_update  in  Load the configuration from the ring register
ring_sdi     in  Serial input, enters at bit L-1
ring_sdo     out Bit 0 of the ring register, from a register
============ === =========================================================

Commands may meet in one cycle. The outcome of every combination is given in
the following table, where R is the ring register and C the configuration
before the edge.

======= ===== ====== ======================================= ===================
capture shift update Ring register after the edge            Configuration after
======= ===== ====== ======================================= ===================
0       0     0      R                                       C
0       1     0      R shifted, ring_sdi into bit L-1        C
1       x     0      readback and C                          C
0       0     1      R                                       write fields of R
0       1     1      R shifted                               write fields of R
1       x     1      readback and C                          write fields of R
======= ===== ====== ======================================= ===================

2.2 Fields
----------

The field layout is given in section 6.2 of the specification. The read
fields return the snapshot that the ring side copied at step 2 of the latest
handshake (section 3). The sequence field identifies that snapshot: it is
the number of updates since the core left reset, modulo 256, counting the
update that made the snapshot.

3 Handshake outcomes
====================

The readback register and the hold register are written only at the ring
side's copy edge. The outcomes where two requests meet on these registers
are given in the following table.

============================================== ======================================================
Requests that meet                             Outcome
============================================== ======================================================
Capture at the copy edge                       Ring register gets the readback from before the copy
Update at the copy edge                        Hold gets the configuration from before the update
Capture after the copy edge                    Ring register gets the new readback
Snapshot load of an update during a handshake  No snapshot is loaded, the readback stays older
Ring clock stopped                             No handshake completes, readback and pending
                                               configuration stay as they are, updates go on
============================================== ======================================================

4 Configuration outcomes
========================

The core takes the hold register into its pending configuration at step 3 of
the handshake. The pending configuration is put in force at the next
boundary, the C4 edge that counts the last frame of an accumulation. The
outcomes are given in the following table.

================================================ =======================================================
Case                                             Outcome
================================================ =======================================================
Pending configuration arrives mid-accumulation   Put in force at the end of that accumulation
Pending configuration arrives at the boundary    The boundary edge uses the pending value as it was
                                                 before that edge; the new one waits for the next
Pending configuration arrives just after it      Put in force at the end of the next accumulation
Two handshakes before one boundary               The later pending configuration wins
Configuration in force changes                   The next 11 cycles at C4 are not accumulated
Configuration delivered unchanged                No frame is held out
Closing accumulation at a changing boundary      Dumped and updated with its own step, leak and enables
================================================ =======================================================

5 Gaps
======

A frame pair is accumulated only when the corrected frames of cycles t and
t-1 and the raw frames of cycles t-6, t-7 and t-8 were all valid. The
outcomes of gaps are given in the following table.

=============================================== ===============================================
Case                                            Outcome
=============================================== ===============================================
Raw gap in cycle g                              Pairs whose corrected cycle is g+6 to g+8 skip
Corrected gap in cycle g                        Pairs whose corrected cycle is g and g+1 skip
Valids disagree in one cycle                    Treated as a gap on the stream that was invalid
Gap at the last frame of an accumulation        The accumulation ends at the next qualified pair
=============================================== ===============================================

A skipped pair adds nothing and does not advance the frame count, so the
strobe comes later by the number of skipped pairs. Sums are never corrupted
by a gap.

6 Resets
========

6.1 Timing
----------

Each reset is synchronized by two flip-flops. The logic of a domain is in
reset from the third rising edge at which its reset input is sampled low up
to and including the second rising edge at which it is sampled high.
Commands and frames sampled at those edges are ignored, so the first access
that is taken is the one sampled at the third rising edge after the reset
input rises. The minimum lengths are given in section 8 of the
specification.

6.2 Outcomes
------------

The outcomes of each reset are given in the following table.

==================== ================================================================
Reset                Outcome
==================== ================================================================
Core reset           Coefficients zero, strobe low, frame count and sums restart,
                     configurations to defaults, handshake idle. The ring's
                     configuration reaches the core at the first handshake, which
                     follows the first update after the reset.
Ring reset           Ring register, configuration and readback zero or default,
                     ring side idle. The core keeps running and gets the default
                     configuration at its next handshake.
Both together        Both outcomes above.
==================== ================================================================

A core reset of at least the minimum length may fall in any cycle of a
handshake. The ring side then completes or abandons the old request before
the core leaves reset, so every later readback is one whole snapshot. A ring
reset in any cycle of a handshake leaves the core waiting for ack or ending
the handshake. The next handshake completes normally.

7 Scan
======

The scan ports are listed in the following table.

========= === ===== ===============================================
Port      Dir Width Meaning
========= === ===== ===============================================
scan_en   in  1     Shift enable; also opens every clock gate
scan_in   in  8     Chains 0 to 6 on clk, chain 7 on ring_clk
scan_out  out 8     Chain outputs; tied low in the RTL
========= === ===== ===============================================

``scan_en`` must be held low in the ``func`` mode.
