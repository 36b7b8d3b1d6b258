ECO 1, symmetric coefficient saturation: new testbench cases coef_first,
coef_exact, coef_third and loop_limits in the case generator and the case
list.
Applied with patch -p1 after eco/model.patch (eco/eco1.mk).

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -416,6 +416,305 @@
     return case
 
 
+# ----------------------------------------------------------------------------
+# Coefficient limits
+# ----------------------------------------------------------------------------
+
+# On the full-scale raw stream a constant corrected level v gives e = -v with
+# taps of -16, so at m = 9 and step 9 the dump of a second-order term is
+# exactly v and that of a third-order term -v. Taps of -32 double both, so
+# v = -32768 saturates the dumps at -32768 and +32767.
+HALF_TAPS = (-16, -16, -16, -16)
+LIMIT_STEP = 9
+LIMIT_FRAMES = 9
+
+
+def order_terms(terms, second):
+    return sum(1 << k for k in range(terms)
+               if (model.TERM_TABLE[k][1] is None) == second)
+
+
+def limit_config(terms, taps, enable, leak=0, step=LIMIT_STEP):
+    return workload_config(terms, step=step, frames=LIMIT_FRAMES, taps=taps,
+                           enable=enable, leak=leak)
+
+
+def full_scale_raw(case, value=FULL_RAW, start=0):
+    for n in range(start, case.cycles):
+        case.raw[n] = [value] * model.LANES
+
+
+def set_levels(case, levels):
+    """Corrected level of each accumulation, from (update, level) pairs in
+    order. A level holds from the accumulation that its update closes, and
+    an invalid frame at each turn keeps the pairs that straddle it out."""
+    case.cor = [[0] * model.LANES for _ in range(case.cycles)]
+    for update, level in levels:
+        start = 0
+        if update > 1:
+            start = case.simulate().snapshots[update - 2].last + 1
+            case.cor_valid[start] = 0
+        for n in range(start, case.cycles):
+            case.cor[n] = [level] * model.LANES
+
+
+class Stage:
+    def __init__(self, k, enabled, leak, coef, leaked, dump, result):
+        self.k = k
+        self.enabled = enabled
+        self.leak = leak
+        self.coef = coef
+        self.leaked = leaked
+        self.dump = dump
+        self.total = leaked + dump
+        self.result = result
+
+
+class StageRecorder(model.Core):
+    """Core that keeps the operands and result of the coefficient stage for
+    every term at every update."""
+
+    def __init__(self, terms, ring):
+        super().__init__(terms, ring)
+        self.stages = []
+
+    def update(self, n):
+        dumps, closing = self.c6[0], self.closing
+        before = list(self.coef)
+        super().update(n)
+        rows = []
+        for k, c in enumerate(before):
+            leaked = c if closing.leak == 0 else c - (c >> closing.leak)
+            rows.append(Stage(k, closing.enabled(k), closing.leak, c, leaked,
+                              dumps[k], self.coef[k]))
+        self.stages.append(([row for row in rows if row.enabled],
+                            self.snapshots[-1]))
+
+
+def stage_updates(case):
+    core = replay(case, StageRecorder(case.terms,
+                                      Ring(case.terms, case.events)))
+    for _, snap in core.stages:
+        if snap.status & 1:
+            raise SystemExit(f"{case.name}: correlator saturation at update "
+                             f"{snap.sequence}")
+    return core.stages
+
+
+def clamped(row):
+    return abs(row.total) > model.COEF_LIMIT or row.total == -32768
+
+
+def find_updates(case, stages, what, test):
+    """Indexes of the updates whose enabled terms all pass `test` and whose
+    status bit 1 shows exactly whether one of them was clamped."""
+    found = []
+    for index, (rows, snap) in enumerate(stages):
+        if not rows or not all(test(row) for row in rows):
+            continue
+        if bool(snap.status & 2) != any(clamped(row) for row in rows):
+            raise SystemExit(f"{case.name}: status {snap.status} at update "
+                             f"{index + 1}")
+        found.append(index)
+    if not found:
+        raise SystemExit(f"{case.name}: no update with {what}")
+    return found
+
+
+def held_updates(stages, value):
+    """Longest run of updates in which every enabled term is clamped to
+    `value`."""
+    longest = run = 0
+    for rows, snap in stages:
+        held = rows and all(row.result == value and clamped(row)
+                            for row in rows) and snap.status & 2
+        run = run + 1 if held else 0
+        longest = max(longest, run)
+    return longest
+
+
+def plan_sums(case, plan, sign):
+    """Corrected levels that give each (update, sum) of `plan` on every
+    enabled term, where the dump is `sign` times the level. The case ends one
+    update after the plan."""
+    levels = [(1, 0)]
+    for update, total in plan:
+        set_levels(case, levels)
+        stages = stage_updates(case)
+        level = sign * (total - stages[update - 1][0][0].leaked)
+        if not -32768 <= level <= 32767:
+            raise SystemExit(f"{case.name}: update {update} needs level "
+                             f"{level}")
+        levels.append((update, level))
+    set_levels(case, levels)
+    case.trim(plan[-1][0] + 1)
+
+    stages = stage_updates(case)
+    for update, total in plan:
+        rows = stages[update - 1][0]
+        if any(row.total != total for row in rows):
+            raise SystemExit(f"{case.name}: update {update} sums to "
+                             f"{[row.total for row in rows]}, not {total}")
+    return stages
+
+
+# The ring keeps the defaults up to the first update, so that no write is
+# held in the ring while the first updates of a case can be read back.
+def case_coef_first(terms, timing):
+    case = Case("coef_first", terms, timing, 9000, 27, False,
+                "first updates from zero with the dump saturated high after "
+                "the reset, and low after an enable and after a core reset")
+    full_scale_raw(case)
+    set_levels(case, [(1, -32768)])
+    case.write(1, limit_config(terms, FULL_TAPS, order_terms(terms, False)))
+    enable = next_event(case, 1)
+    case.write(enable, limit_config(terms, FULL_TAPS, order_terms(terms, True)))
+
+    # Core reset once the second-order terms have sat at the limit
+    core = case.simulate()
+    held = core.snapshots[enable + 5]
+    case.reset(held.strobe + 40)
+    core = case.simulate()
+    case.trim(next(j for j, snap in enumerate(core.snapshots)
+                   if snap.strobe > held.strobe and snap.sequence == 3) + 2)
+
+    stages = stage_updates(case)
+    high = find_updates(case, stages, "d = +32767 from zero",
+                        lambda row: row.coef == 0 and row.dump == 32767
+                        and row.result == 32767)
+    low = find_updates(case, stages, "d = -32768 from zero",
+                       lambda row: row.coef == 0 and row.dump == -32768
+                       and row.result == -model.COEF_LIMIT)
+    sequences = [stages[j][1].sequence for j in low]
+    if len(low) != 2 or sequences[1] != 3:
+        raise SystemExit(f"coef_first: d = -32768 from zero at updates "
+                         f"{low}, wanted one after the enable and one after "
+                         f"the core reset")
+    held = held_updates(stages, -model.COEF_LIMIT)
+    if held < 3:
+        raise SystemExit(f"coef_first: held at -32767 for {held} updates")
+    print(f"coef_first     d = +32767 from zero at update {high[0] + 1}, "
+          f"d = -32768 from zero at {low[0] + 1} and {low[1] + 1}, held at "
+          f"-32767 for {held} updates")
+    return case
+
+
+# Second-order terms alone, so that status bit 1 shows each planned sum.
+# The sums are planned from the first enabled update on, first without a
+# leak, then held at -32767 until the leak is in force, and then with it.
+EXACT_SUMS = (32767, 32768, -1, -32768, -32766, -32767)
+EXACT_LEAK = 1
+EXACT_LEAK_SUMS = (-32768, 0, 32767, 32767, 32768, -16384, -32768)
+
+
+def case_coef_exact(terms, timing):
+    case = Case("coef_exact", terms, timing, 10500, 28, False,
+                "sums that land on +-32767, exceed them or equal -32768, "
+                "without and with a leak")
+    full_scale_raw(case)
+    second = order_terms(terms, True)
+    case.write(1, limit_config(terms, HALF_TAPS, second))
+    set_levels(case, [(1, 0)])
+    leak = max(next_event(case, 1), 1 + len(EXACT_SUMS))
+    case.write(leak, limit_config(terms, HALF_TAPS, second,
+                                  leak=EXACT_LEAK))
+    plan = list(EXACT_SUMS) + [-32767] * (leak - 1 - len(EXACT_SUMS))
+    plan = list(enumerate(plan + list(EXACT_LEAK_SUMS), 4))
+
+    stages = plan_sums(case, plan, 1)
+    checks = {
+        "lands on +32767": lambda row: row.total == 32767,
+        "lands on -32767": lambda row: row.total == -32767,
+        "one above +32767": lambda row: row.total == 32768,
+        "-32768 without leak": lambda row: row.total == -32768
+        and row.leak == 0,
+        "-32768 with a leak": lambda row: row.total == -32768
+        and row.leak and row.leaked != row.coef,
+    }
+    found = {what: find_updates(case, stages, what, test)
+             for what, test in checks.items()}
+    print("coef_exact     " + ", ".join(
+        f"{what} at {[j + 1 for j in where]}" for what, where in found.items()))
+    return case
+
+
+# Third-order terms alone, whose dump with taps of -16 is minus the level,
+# so that it never reaches -32768 and a sum of exactly -32768 needs a
+# negative l. Each such sum follows an update that sets up its l, and the
+# operand pairs differ so that every bit of l and d below bit 15 is 0 in one
+# of them and 1 in another. A sum of zero from a negative l and one of
+# -32766 must leave status bit 1 clear.
+THIRD_SUMS = (-32767, -32768, 0, -1, -32768, -21846, -32768, -10923, -32768,
+              -32766, -32768)
+
+
+def case_coef_third(terms, timing):
+    case = Case("coef_third", terms, timing, 7500, 31, False,
+                "third-order sums of exactly -32768 from different operand "
+                "bits, a sum of zero and near misses")
+    full_scale_raw(case)
+    case.write(0, limit_config(terms, HALF_TAPS, order_terms(terms, False)))
+    set_levels(case, [(1, 0)])
+    first = next(j for j, (rows, _) in enumerate(stage_updates(case))
+                 if rows) + 1
+    stages = plan_sums(case, list(enumerate(THIRD_SUMS, first)), -1)
+
+    checks = {
+        "lands on -32767": lambda row: row.total == -32767,
+        "-32768": lambda row: row.total == -32768,
+        "zero from a negative l": lambda row: row.total == 0
+        and row.leaked < 0,
+        "one above -32767": lambda row: row.total == -32766,
+    }
+    found = {what: find_updates(case, stages, what, test)
+             for what, test in checks.items()}
+
+    # Operand bits at the sums of exactly -32768
+    rows = [row for j in found["-32768"] for row in stages[j][0]]
+    for name, operand in (("l", "leaked"), ("d", "dump")):
+        for bit in range(15):
+            values = {getattr(row, operand) >> bit & 1 for row in rows}
+            if values != {0, 1}:
+                raise SystemExit(f"coef_third: bit {bit} of {name} is "
+                                 f"always {values.pop()} at a sum of -32768")
+    print("coef_third     " + ", ".join(
+        f"{what} at {[j + 1 for j in where]}" for what, where in found.items()))
+    return case
+
+
+# One second-order term alone in a closed loop on a constant raw level.
+# At u = -128 the corrector cancels the stream at c = -32768 and at u = 127
+# at about c = +33027, so the loop drives the coefficient past either limit
+# and holds it there. Step 10 at m = 9 gives a loop gain near 1.
+LOOP_RAW = ((1, -2048), (8, 2032), (14, -2048))
+LOOP_STEP = 10
+
+
+def case_loop_limits(terms, timing):
+    case = Case("loop_limits", terms, timing, 12500, 29, True,
+                "closed loop on one term held at -32767, then +32767, "
+                "then -32767")
+    case.write(0, limit_config(terms, FULL_TAPS, 1, step=LOOP_STEP))
+    for update, value in LOOP_RAW:
+        start = 0
+        if update > 1:
+            start = case.simulate().snapshots[update - 2].last + 1
+        full_scale_raw(case, value, start)
+    case.simulate()
+    case.trim(LOOP_RAW[-1][0] + 5)
+
+    stages = stage_updates(case)
+    low = held_updates(stages[:LOOP_RAW[1][0] - 1], -model.COEF_LIMIT)
+    high = held_updates(stages[:LOOP_RAW[2][0] - 1], model.COEF_LIMIT)
+    again = held_updates(stages[LOOP_RAW[2][0] - 1:], -model.COEF_LIMIT)
+    if min(low, high, again) < 3:
+        raise SystemExit(f"loop_limits: held {low}, {high} and {again} "
+                         f"updates at the limits")
+    print(f"loop_limits    held at -32767 for {low}, +32767 for {high}, "
+          f"-32767 for {again} updates")
+    return case
+
+
 def case_terms_alone(terms, timing):
     cycles = 3000 + (terms - 1) * (timing.spacing["write"] + 300)
     case = Case("terms_alone", terms, timing, cycles, 20, True,
@@ -592,6 +891,8 @@
 CASES = (case_workload, case_gaps, case_valids, case_cfg_mid,
          case_cfg_boundary, case_cfg_twice, case_cfg_same, case_m8_m14,
          case_saturation, case_saturation_off, case_full_scale,
+         case_coef_first, case_coef_exact, case_coef_third,
+         case_loop_limits,
          case_terms_alone,
          case_enable_late, case_quiet, case_reset_mid)
 SLOW_CASES = (case_reset_slow,)
--- a/tests/cases/FORMAT.rst
+++ b/tests/cases/FORMAT.rst
@@ -326,6 +326,27 @@
                        reversed. At update 5 the idle correlators of the two
                        terms still hold sums that would overflow their
                        coefficients, and status bit 1 must stay clear
+coef_first     open    Full-scale raw stream and error with taps of -32 at m = 9,
+                       which saturate the dumps at +32767 (third order) and
+                       -32768 (second order). The third-order terms alone go
+                       from 0 to +32767 with status bit 1 clear. Then the
+                       second-order terms alone go from 0 to -32767 and set
+                       bit 1, after their enable and again after a core reset,
+                       and are held there
+coef_exact     open    Second-order terms alone with taps of -16, so that each
+                       dump equals the corrected level. Sums that land on +32767
+                       and on -32767, one above +32767, and sums of exactly
+                       -32768, first without a leak and then with leak 1
+coef_third     open    Third-order terms alone with taps of -16, so that each
+                       dump is minus the corrected level. Five sums of exactly
+                       -32768, each from a negative l, whose operands set every
+                       bit of l and d below bit 15 both ways, with a landing on
+                       -32767, a sum of zero and a sum of -32766 that must
+                       leave status bit 1 clear
+loop_limits    closed  Term 0 alone on a constant raw level of -2048, then 2032,
+                       then -2048, at step 10 and m = 9. The loop drives the
+                       coefficient past each limit and holds it at -32767,
+                       +32767 and -32767 for four updates or more each
 terms_alone    closed  Every term enabled alone in turn
 enable_late    closed  Term 3 enabled from the reset state, then term 7 (the
                        last term for K from 5 to 7, term 1 at K = 4) enabled
