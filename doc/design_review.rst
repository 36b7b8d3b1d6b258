.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their coverage
.. ============================================================================

==============================
Megrez-NLC Design Review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second reading of the plan gave
three more cases (S1 to S3). Every finding was taken into the specification.
The findings are listed in the following table with the testbench run or
flow run that covers each. Run names are the testbench's ``+test`` values,
case names are those of ``tests/cases``, and flow runs are recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A term enabled alone from reset accumulated frozen signs, and its dump
       read a gated sum under the new enables, so c(3) became unknown.
     - High
     - Any change of the configuration in force holds the next S = 11 frames
       out. Dump and coefficient stages use the closing accumulation's
       enables.
     - Run ``terms`` (cases ``enable_late``, ``terms_alone``). Four-state run
       with term 3 enabled after reset.
   * - R2
     - Gating a disabled term froze the shared second-order products of
       enabled terms.
     - High
     - A shared product is clocked while any term that reads it is enabled.
     - Run ``terms`` (case ``terms_alone``, every term alone).
   * - R3
     - A synchronous reset did not reach registers behind closed gates, so
       the coefficients kept old values.
     - High
     - Every clock gate is opened by its domain's synchronized reset. The
       minimum lengths cover the synchronizer and the gate.
     - Four-state run. Runs ``reset_min`` (each reset at its minimum length
       from a random state) and ``reset_mid``.
   * - R4
     - A core reset let the ring side serve a withdrawn request, and the
       readback mixed two snapshots.
     - High
     - The minimum core reset covers four ring periods, so the ring side is
       idle at release (see S3).
     - Runs ``handshake`` (nominal ring), ``handshake_slow`` (eight times
       the ring period) and ``reset_slow`` (case ``reset_slow``, three times).
   * - R5
     - The 32-bit power sum saturated at m = 14 for \|e\| = 600 while m = 8
       read correctly.
     - Medium
     - 50-bit power sum, its mean saturated to 32 bits, status bit 2.
     - Run ``limits`` (cases ``m8_m14`` and ``saturation``).
   * - R6
     - The loop latency was 8 cycles, not 7.
     - Medium
     - The latency counted from pin to pin is 8, with one stage of margin.
     - Run ``workload``. The bench asserts 8 at every update and prints
       ``FIGURE loop_latency_cycles``.
   * - R7
     - IHP's slow corner allows about 20 gate levels, and the coefficient
       stage needed about 5.9 ns.
     - High
     - Leak term formed between updates, third-order products in two
       stages, selects replicated per slice group.
     - Sign-off timing at the slow corner of both levels after routing and
       the ECO (``runs/``, r09 and r10).
   * - R8
     - Utilization was sized before the scan swap.
     - Medium
     - The core is sized with every flip-flop at its scan cell's area.
     - Floorplan check in CI on the placed design.
   * - R9
     - The outline estimates were too small.
     - Medium
     - The first synthesis sets the outline.
     - Run table in ``runs/``.
   * - S1
     - A filtered term of zero counted as positive, so quiet input drove the
       coefficients toward saturation.
     - High
     - Ternary sign. A filtered term of zero adds nothing.
     - Run ``terms`` (case ``quiet``, whose second-order terms filter to
       exactly zero on every accumulated frame under a biased error). The
       model's test of a zero filter output.
   * - S2
     - The closing accumulation could be scaled with the next
       configuration's step and leak.
     - High
     - Dump and coefficient stages use the closing step, leak and enables
       until the closing coefficients are registered.
     - Run ``config`` (case ``cfg_boundary``).
   * - S3
     - A short core reset left the handshake out of phase, so a slow ring
       clock read torn snapshots, and the first handshake published a
       snapshot that was never written.
     - High
     - The minimum core reset covers four ring periods. The first handshake
       after a reset loads a fresh snapshot.
     - Runs ``reset_slow`` and ``handshake_slow``.

2 ECO 1 findings
================

The plan of ECO 1 (specification section 13) was reviewed in the same way
before the patch was written. The findings are listed in the following
table. Runs r17 and r18 are the ECO's run records in ``runs/``; r18 is
the release run of 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With c = 0 and d = -32,768 the sum is 0x18000, which the 1.0
       overflow test passes as 0x8000. An equality test after the finished
       sum added 0.82 ns to the IHP slow corner against +0.067 ns of slack,
       and about 50 ps on ASAP7 against +1.6 ps.
     - High
     - Bits 15 to 1 keep the 1.0 logic. The test for a sum of exactly
       -32,768 is formed from the operands in parallel with the adder and
       sets bit 0 and the status with the overflow. The 1.0 slack of the
       coefficient endpoints is the budget.
     - Whole sign-off runs of ``nlc_asap7_eco1`` and ``nlc_sg13g2_eco1``,
       setup at both slow corners, and the coefficient endpoints' slack
       before and after in runs r17 and r18. Run ``limits`` (cases ``coef_first``,
       ``coef_exact``, ``coef_third``, ``loop_limits``) on the patched RTL.
   * - E2
     - Rerouting the changed nets and their neighbours cost about 5 ps on
       ASAP7 in run r10, and the 1.0 layout closes at +1.6 ps.
     - High
     - After routing, the ECO is extracted by the sign-off command and
       repaired once more: on IHP by repair and a second route, on ASAP7
       by threshold swaps that keep every wire (specification section
       13.3).
     - Whole sign-off run of ``nlc_asap7_eco1``, setup WNS at SS: +6.95 ps
       in run r17, +10.4 ps in run r18.
   * - E3
     - Both 1.0 levels end SIGNOFF OPEN on mutants, and their pending rows
       are keyed to the 1.0 configurations, so an ECO configuration would
       end SIGNOFF FAIL on the same survivors.
     - Medium
     - Release 1.0 is declared first, not signed off. Each ECO
       configuration has pending rows of its own with its figures.
     - Whole sign-off runs of both ECO configurations end SIGNOFF OPEN or
       PASS (runs r17 and r18).
   * - E4
     - The own checks and the hand-off read the 1.0 ECO stage's database by
       a fixed path, so they would judge release 1.0, or an ECO written to
       the same variant would overwrite the ``[frozen]`` start.
     - Medium
     - The ECO writes the layout variant ``eco1``. The own checks and the
       hand-off take the variant as a parameter.
     - ``scripts/own_checks.sh LEVEL eco1`` and ``make handoff
       HANDOFF_VARIANT=eco1``, each seen to fail on a bad input (runs r17
       and r18).
