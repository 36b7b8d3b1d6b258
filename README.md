# Megrez-NLC

Megrez-NLC is a background nonlinearity estimator for a wideband receiver
ADC. It watches the raw samples and the corrector's output, band-limits both
to a monitored band that carries no signal, correlates the residual there
with K third-order polynomial and memory terms of the raw samples, and
returns K coefficients to the corrector once per accumulation. One
SystemVerilog RTL is hardened as one flat, logic-only block on two kits:

| Level | Kit | K | Core clock | Product |
|---|---|---|---|---|
| `nlc_asap7` | asap7 | 7 | 943 ps at SS, 0.63 V, 100 C | 8-channel RF-sampling receiver SoC |
| `nlc_sg13g2` | ihp-sg13g2 | 4 | 5.71 ns at slow, 1.08 V, 125 C | 2-channel radar digitizer |

![Routed nlc_asap7](runs/nlc_asap7_final_routing.png)

The picture is the routed `nlc_asap7` level after its ECO (run r14),
154 x 77 um, from the flow's final report (`make routed-pictures`). The
stream and coefficient pins are on the south edge, clocks, resets, ring and
scan pins on the west edge.

## Status

Release 1.1 of both products (ECO 1, symmetric coefficient saturation) is
declared on the layouts of release 1.0, and like release 1.0 it is **not
signed off**: the mutants stay open on both levels, the IHP hand-off
read-back misses its tolerance on one port, and on ASAP7 the ECO misses
its own goal on the nets rerouted by 9 nets (1,283 against 1,274).

| Release | Design commit | Frozen RTL | ECO | Release run | Status |
|---|---|---|---|---|---|
| 1.0 | d994099 (declared at d1c3d0b) | 366877c | none | r16, repeated in r17 and r18 | not signed off: mutants open on both levels, IHP read-back gap |
| 1.1 | 8760cc5 (run r18; the 1.0 invocation started at 8479849) | 366877c with `eco/rtl.patch` | ECO 1 on the 1.0 databases, layout variant `eco1` | r18 | not signed off: mutants open on both levels, IHP read-back gap, ASAP7 nets-rerouted goal |

The release run r18 ran in one session on this machine from a fresh clone
with `build/` linked to an empty folder, as four `make` invocations in
turn: `make -k -j2 signoff` (release 1.0, 7,505 s), `make -k -j2
eco1-signoff` (the ECO of both levels with their whole sign-off runs, the
coefficient-slack reports and the own checks, 3,421 s), `make -k -j2
handoff HANDOFF_VARIANT=eco1` (153 s) and `make -k -j2 handoff-faults
HANDOFF_VARIANT=eco1` (23 s). The clone was made at 8479849 and moved to
8760cc5 by `git pull` during the first invocation; that change touches
only three files of `eco/`, which the first invocation does not read, and
every step of the ECO ran 8760cc5 (record, section 1). Its verdicts:

- `nlc_asap7` 1.0: SIGNOFF OPEN, 26 checks passed, only mutants open.
  Own checks PASS. `nlc_sg13g2` 1.0: SIGNOFF OPEN, 27 passed, only
  mutants open. Own checks PASS.
- `nlc_asap7_eco1`: SIGNOFF OPEN, 26 checks passed; open: mutants (24 of
  30) and goals (`nets_rerouted` 1,283 against 1,274). Setup +10.4 ps,
  hold +8.39 ps. Own checks PASS (the scan checks that failed in r17
  pass). HANDOFF READBACK PASS, hand-off faults 7 of 7 caught.
- `nlc_sg13g2_eco1`: SIGNOFF OPEN, 28 checks passed, only mutants open (22
  of 30). Setup +0.0319 ns, hold +0.0511 ns. Own checks PASS. HANDOFF
  READBACK FAIL on setup at `ring_capture`, as at release 1.0; hand-off
  faults 8 of 8 caught, the run failing only on that known miss.

Since r18 the ECO scripts of main differ from 8760cc5 only in that the
first round also writes its database before detailed routing
(`eco1_preroute.odb`), and in the development target of run r19, which
`make eco1` does not run; no release run has been made of them.

The 1.0 rebuild in r18 left the 1.0 rows of `runs/signoff.csv` unchanged,
so every figure of release 1.0 equals r16's, and the IHP ECO rows equal
r17's. The run times depend on the machine and its load. The run record
`runs/r18_eco1.rst` has the details, `runs/r17_eco1.rst` the development
of the ECO, and `runs/r16_release_run.rst` release 1.0.

The RTL is frozen at commit 366877c. A later RTL change needs a reason from
a report, a review or a failing test. The block is flat on each product, so
the sign-off timing is the flat timing. The outline is frozen in the
floorplan script and limited by the sign-off goal on `die_area_um2`.

Closed: the specification, interface and review table (`doc/`), the
reference model and its cases (`model/`, `tests/cases/`), the RTL (`rtl/`),
the testbench with twelve runs (`tb/`), constraints by mode and kit
(`constraints/`), the flow with the project's floorplan, pin, slice-row,
power-grid, scan, clock-tree, repair, buffer-chain and ECO scripts
(`flow/`), the IHP flow's extraction, which predicts sign-off (runs r11,
r14), setup and hold at every mode and corner on both levels, DRC, LVS,
antennas, IR drop, power, clock skew at the port registers, the own checks
with their fault runs, the miter proofs of the saturation survivors, the
hand-off views of both levels with their read-back (`make handoff`,
which IHP misses on one port), the
integration notes (`doc/integration.rst`), and CI with coverage. For
release 1.1: the ECO's patches of RTL, model, cases and bench with their
check on the 1.0 RTL (`eco/`, specification section 13), the netlist
patch tool, both ECO rounds on both levels, the sign-off configurations
with `[frozen]` and goals, the own checks and fault runs by layout variant
(passed on both levels in run r18), the hand-off of 1.1 with its
read-back, and the ECO's bench and mutants in CI.

Open, each with its row in `signoff/pending`:

- `nlc_asap7:mutants:all`: 23 of 30 caught against 26, after three
  attempts (run r12). Every survivor changes no output under legal inputs.
  The saturation guard needs a sum of at least 2,080,112,640, and
  `|e| <= 2^16` over at most 2^14 frames keeps every legal sum within
  2^30.
- `nlc_sg13g2:mutants:all`: 22 of 30 caught against 26, for the same
  reason, and one status mask that needs the same unreachable sum.
- `nlc_sg13g2_handoff_readback`: setup at `ring_capture` reads 0.402 ns
  better on the model than flat at the slow corner (tolerance 0.399 ns)
  and 0.165 ns at the fast corner (tolerance 0.158 ns), in both modes.
  The model writer leaves the 5% derates out (0.308 ns on that 4.9 ns
  path), and the tolerance covers them and the spread of the reference
  register but not the ramp at the `ring_clk` pin (run r16, section 4).
  The key has no colon because the read-back is the project's own
  script.

- `nlc_asap7_eco1:mutants:all`: 24 of 30 caught on the patched RTL (run
  r18). The six survivors are of the kinds listed above.
- `nlc_sg13g2_eco1:mutants:all`: 22 of 30 caught, the same eight
  survivors as at release 1.0.
- `nlc_asap7_eco1:goals:nets_rerouted`: 1,283 nets rerouted against the
  goal of 1,274 (run r18; 1,321 in r17). All are the first round's: 871
  nets that it takes the wires off, and about 400 that the detailed router
  reshapes around them, which the goal's derivation does not count. The
  second round swaps thresholds and reroutes none. In development (run
  r19) a route that holds every untouched wire as a special wire, but for
  87 blockers, reached 987 nets with no violation left to the router, and
  broke corner spacing on 138 places that the router does not check
  against special wires; it is a development target
  (`make nlc_asap7-eco1-held-route`), not part of `make eco1`.

The IHP read-back gap of release 1.0 stands at release 1.1, at 0.402 ns
(slow) and 0.166 ns (fast), under the same row.

`doc/integration.rst`, sections 14 and 15, tells the chip what to do about
each.

## Targets and results of release 1.1

Both columns come from the release run r18 (section 1 of its record names
the commits that it ran), from the whole sign-off runs of
`signoff/LEVEL_eco1.toml` on the layout variant `eco1`, and are in
`runs/signoff.csv` under `nlc_asap7_eco1` and `nlc_sg13g2_eco1`. The
targets are those of release 1.0. Timing is at the slow corner for setup
and the fast corner for hold, as below.

| Target | Specification | nlc_asap7 | nlc_sg13g2 |
|---|---|---|---|
| Setup, sign-off extraction | WNS >= 0 | +10.4 ps | +0.0319 ns |
| Hold, sign-off extraction | WNS >= 0 | +8.39 ps | +0.0511 ns |
| Setup into the coefficient registers, 1.0 to 1.1 | budget of section 13.2 | +11.2 to +71.9 ps | +0.223 to +0.092 ns (status register +1.081 to +0.032 ns) |
| Slew, load, fanout | Liberty and SDC limits | met | met |
| DRC, LVS, antennas | clean | clean (the kit has no antenna rules) | clean |
| Static IR drop | 2% / 3% | 0.51% | 0.15% |
| Power, workload | | 24.4 mW | 79.4 mW |
| Ports, pins, pin order, outline, clock tree | kept from 1.0 (`[frozen]`) | kept | kept |
| Cells added | at most 826 / 472 (section 13.4) | 518 | 176 |
| Nets rerouted | at most 1,274 / 728 (section 13.4) | 1,283 (open) | 551 |
| Mutants (open) | 26 of 30 | 24 | 22 |
| Own checks on `eco1` | pass | pass | pass |
| Hand-off read-back (open on IHP) | within the stated tolerance | pass | fails on `ring_capture` setup, 0.402 against 0.400 ns (slow), 0.166 against 0.158 ns (fast), as at release 1.0 |

## Targets and results of release 1.0

Both columns come from the release run r16 at commit d994099, whose
figures equal those of r14 at commit 9771b3c, r15 and the 1.0 rebuilds of
r17 and r18, and are in `runs/signoff.csv`. The Source column names the run whose record holds the
details. Timing is at the slow corner for setup and the fast corner for
hold, with scan flip-flops, clock gates, 5% derates and the specified
uncertainty; every mode and corner is in the run record.

| Target | Specification | nlc_asap7 | nlc_sg13g2 | Source |
|---|---|---|---|---|
| Setup, sign-off extraction | WNS >= 0 | +1.63 ps | +0.0668 ns | r14 |
| Hold, sign-off extraction | WNS >= 0 | +8.37 ps | +0.0514 ns | r14 |
| Flow final against sign-off extraction, after the ECO | within 2% of the period | +1.63 vs +1.63 ps | +0.0668 vs +0.0668 ns | r14 |
| Global routing overflow | none | 0 | 0 | r14 |
| Slew, load, fanout | Liberty and SDC limits | met | met | r14 |
| DRC, LVS, antennas | clean | clean (the kit has no antenna rules) | clean | r14 |
| Static IR drop | 2% / 3% | 0.51% | 0.15% | r14 |
| Power, workload | | 24.4 mW | 79.4 mW | r14 |
| Port registers from mean clk arrival | 30 ps / 300 ps | 13.4 ps | 115 ps | r14 |
| Coverage, lines and branches | 90% | 99.3%, 96% | 99.3%, 96% | r14 |
| Mutants (open) | 26 of 30 | 23 | 22 | r12, r14 |
| Size | about 46,000 / 29,000 cells, planned 49,000 / 39,500 after trial synthesis | 48,929 logic cells | 39,500 logic cells | r01, r14 |
| Outline | frozen, 2:1, long edge south | 154.44 x 77.22 um | 1436.4 x 718.2 um | floorplan script |
| Starting utilization | 58% with scan cells | 58.00% | 57.99% | own check |
| Pin sides and order | south in order, others west | 227 south in order, 26 west | 179 south in order, 26 west | own check |
| Slice-row sites after repair | within 2 um / 10 um | 0.00 um (1,136 registers) | 3.90 um (704 registers) | own check, r14 |
| SLVT share | at most 32% of cells | 7.8% (final) | not applicable | own check, r14 |
| Scan chains | 7 on clk, 1 on ring_clk | 618 x 6, 617, 449 | 401 x 6, 397, 344 | own check |
| Hold buffers, ASAP7 | | 515 (2,108 in r10) | | r14 |
| Frames per cycle | at least 1.0 | 1.0 | 1.0 | bench, workload |
| Loop latency | at most 9 cycles | 8 | 8 | bench, workload |
| Hand-off read-back (open on IHP) | within the stated tolerance | pass | fails on `ring_capture` setup by 3 ps (slow) and 7 ps (fast) | r16 |

The IHP planned size is corrected by trial synthesis: K = 4, the smallest
K, gives 31,686 logic cells with the early ABC pass and 39,501 without it.

## Release 1.0

Release 1.0 is declared from the design commit d994099 and is not signed
off. `signoff run --release`, in which nothing may be open, fails on the
mutants of both levels, and that failure is the release's recorded
verdict. The release is described in the following table.

| Item | Value |
|---|---|
| Design commit | d994099 |
| Frozen RTL | 366877c |
| Release run | r16: `make -k -j2 signoff`, then `make -k -j2 handoff`, from a clean checkout of d994099 |
| Release run against this README | every figure equal (`runs/r16_release_run.rst`, section 2) |
| `signoff run --release`, nlc_asap7 | SIGNOFF FAIL, 27 checks passed; failed: mutants |
| `signoff run --release`, nlc_sg13g2 | SIGNOFF FAIL, 28 checks passed; failed: mutants |
| Hand-off read-back | nlc_asap7 PASS; nlc_sg13g2 FAIL on `ring_capture` setup |
| Open items | the three rows of `signoff/pending` |

The commit that declares the release was checked with
`git diff --stat d994099 HEAD -- rtl tb model tests constraints flow scripts designs signoff Makefile .ci`.
It lists one file, `signoff/pending`, to which the read-back row was
added. That row has a key without a colon, which the sign-off command
leaves to the project, so no build step and no verdict reads it, and the
release run stands. Every other file there equals d994099.

`make handoff` writes the hand-off of each level to `build/handoff/LEVEL`,
with the files given in the following table. `doc/integration.rst`
describes their use.

| File | Contents |
|---|---|
| `megrez_nlc.gds` | Layout from the ECO's final database |
| `megrez_nlc.lef` | Abstract, with antenna areas on IHP |
| `megrez_nlc.v` | Final netlist with scan |
| `megrez_nlc_slow.spef`, `megrez_nlc_fast.spef` | Sign-off parasitics |
| `megrez_nlc_MODE_CORNER.lib` | Timing models of `func` and `shift` at the slow and fast corners |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | Constraints of both modes, standing alone |

## Use

The test command, which CI runs, is:

    make ci

It runs the model's own tests, the four-state run, the miter proofs, the bench, coverage and
mutants of both levels through the sign-off command, and the flow of both
levels through global placement with its constraint checks, the early
sign-off runs, the floorplan check, the scan shift simulation and the fault
runs of the own checks.

`make -k -j2 signoff` builds both levels side by side to GDS, extracts
them with the sign-off command, runs the ECO, the whole sign-off run with
`--record` and the own checks, and leaves their logs and verdicts in
`build/checks/LEVEL`. `make handoff` then writes the hand-off views (GDS,
LEF, netlist, SPEF and Liberty models of both modes at the slow and fast
corners, and SDC files that stand alone) to `build/handoff/LEVEL` and reads
them back, and `make handoff-faults` shows that read-back failing on bad
views. `make formal` runs the miter proofs of the saturation survivors.
`make cases` regenerates the test cases from the model, and
`make routed-pictures` the pictures in `runs/`.

ECO 1 (release 1.1) starts from the databases of `make signoff`.
`make -k -j2 eco1-signoff` applies the patches in `eco/` to a copy of the
project in `build/eco1/src`, synthesizes the patched RTL, makes the netlist
patch, runs both ECO rounds on each level's 1.0 database into the layout
variant `eco1`, and then the whole sign-off run of
`signoff/LEVEL_eco1.toml` with `--record`, the coefficient-slack report and
the own checks on that variant (`build/checks/LEVEL-eco1`).
`make -k -j2 handoff HANDOFF_VARIANT=eco1` writes and reads back the
hand-off of release 1.1 in `build/handoff/LEVEL_eco1`.
`make eco1-cases-on-1.0` plays the patched cases on the 1.0 RTL, where
every changed case must fail and every other case pass.

The project needs OpenROAD-flow-scripts in `$FLOW_HOME`, the asap7 and
ihp-sg13g2 kits, Yosys with read_slang, OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, SymbiYosys with Yices, Z3 (the ECO's patch tool), Python 3, ImageMagick for the pictures, and the
sign-off command `signoff`, which is the project's sign-off. Only
`SIGNOFF PASS` from it counts as signed off.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, integration notes |
| `model/` | Reference model, case generator and its tests |
| `rtl/` | Synthesizable RTL, one module per file |
| `tb/` | Testbench |
| `tests/cases/` | Generated test cases |
| `constraints/` | SDC by level and mode, and the flow SDC |
| `flow/` | ORFS configuration and Tcl hooks by stage, ECO and hand-off scripts |
| `designs/`, `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | Own checks: floorplan, scan shift, four-state, fault runs |
| `eco/` | ECO 1: patches of RTL, model, cases and bench, netlist patch tool, ECO script and design files |
| `runs/` | Run table, run records and pictures |
