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

The picture is the routed `nlc_asap7` level after its ECO (run r10),
154 x 77 um, from the flow's final report (`make routed-pictures`). The
stream and coefficient pins are on the south edge, clocks, resets, ring and
scan pins on the west edge.

## Status

The block is **not signed off**. One `make -k -j2 signoff` from a clean
checkout of commit ece276e (run r13, 1 h 20 min) built both levels to GDS
and extracted them with the sign-off command:

- `nlc_sg13g2`: SIGNOFF FAIL, 25 checks passed. Setup at the slow corner
  misses by 0.0625 ns at one endpoint after the ECO, and mutants stay open
  (22 of 30). The own checks pass.
- `nlc_asap7`: the ECO's detailed routing stopped on a pin without access
  point (DRT-1231), so no whole sign-off run followed. The last whole run
  of this level is r10 (commit fa9288b), SIGNOFF OPEN with only mutants
  open (23 of 30), setup +6.27 ps and hold +6.99 ps.

The RTL is frozen at commit 366877c. A later RTL change needs a reason from
a report, a review or a failing test. The block is flat on each product, so
the sign-off timing is the flat timing. The outline is frozen in the
floorplan script and limited by the sign-off goal on `die_area_um2`.

Closed: the specification, interface and review table (`doc/`), the
reference model and its cases (`model/`, `tests/cases/`), the RTL (`rtl/`),
the testbench with twelve runs (`tb/`), constraints by mode and kit
(`constraints/`), the flow with the project's floorplan, pin, slice-row,
power-grid, scan, clock-tree, repair and ECO scripts (`flow/`), the IHP
flow's extraction, which now predicts sign-off (run r11), DRC, LVS,
antennas, IR drop, power, clock skew at the port registers and hold at
sign-off, the own checks with their fault runs, the miter proofs of the
saturation survivors, the hand-off views with their read-back
(`make handoff`), and CI with coverage.

Open, with figures in `signoff/pending`:

- IHP setup: -0.0625 ns at one endpoint in r13. The ECO's setup repair
  removed buffers and ended worse than it began. A second ECO on the same
  routed layout that keeps the buffers (commit 39e30a8) read -0.063 ns.
- ASAP7: the ECO stops at DRT-1231 on the SE pin of an unchanged flop in
  r13. Clearing the wires around the changed cells, padding them and
  leaving the registers' cells alone did not help (r13, section 7). The
  whole run and own checks of this level have to follow.
- Mutants: 23 of 30 caught on ASAP7 and 22 of 30 on IHP, against 26, after
  three attempts (run r12). Every survivor changes no output under legal
  inputs. The saturation guard needs a sum of at least 2,080,112,640, and
  `|e| <= 2^16` over at most 2^14 frames keeps every legal sum within 2^30.
- No release: `signoff run --release` has not been run.

## Targets and results

The IHP column comes from the clean run r13 at commit ece276e, and the
ASAP7 column from run r10 (RTL 366877c, flow a3a8413, ECO margin of commit
fa9288b), where r13 gave no sign-off run for that level. Both are in
`runs/signoff.csv`. Timing is at the slow corner for setup and the fast
corner for hold, with scan flip-flops, clock gates, 5% derates and the
specified uncertainty.

| Target | Specification | nlc_asap7 (r10) | nlc_sg13g2 (r13) | Source |
|---|---|---|---|---|
| Setup, sign-off extraction | WNS >= 0 | +6.27 ps | **-0.0625 ns** | r10, r13 |
| Hold, sign-off extraction | WNS >= 0 | +6.99 ps | +0.0552 ns | r10, r13 |
| Flow final against sign-off extraction | within 2% of the period | agree (r10) | -0.079 vs -0.079 ns | r10, r11, r13 |
| Global routing overflow | none | 0 | 0 | r10, r13 |
| Slew, load, fanout | Liberty and SDC limits | met | met | r10, r13 |
| DRC, LVS, antennas | clean | clean (the kit has no antenna rules) | clean | r10, r13 |
| Static IR drop | 2% / 3% | 0.43% | 0.15% | r10, r13 |
| Power, workload | | 24.6 mW | 79.5 mW | r10, r13 |
| Port registers from mean clk arrival | 30 ps / 300 ps | 19.7 ps | 112 ps | r10, r13 |
| Coverage, lines and branches | 90% | 99.3%, 96% | 99.3%, 96% | r10, r13 |
| Mutants | 26 of 30 | 23 | 22 | r12, r13 |
| Size | about 46,000 / 39,500 cells | 48,929 logic cells | 39,500 logic cells | r01, r13 |
| Outline | frozen, 2:1, long edge south | 154.44 x 77.22 um | 1436.4 x 718.2 um | floorplan script |
| Starting utilization | 58% with scan cells | 58.00% | 57.99% | own check |
| Pin sides and order | south in order, others west | 227 south in order, 26 west | 179 south in order, 26 west | own check |
| Slice-row sites after repair | within 2 um / 10 um | 0.00 um (1,136 registers) | met (704 registers) | own check, r10, r13 |
| SLVT share | at most 32% of cells | 7.5% (final) | not applicable | own check |
| Scan chains | 7 on clk, 1 on ring_clk | 618 x 6, 617, 449 | 401 x 6, 397, 344 | own check |
| Hold buffers, ASAP7 | | 2,108 (r10), 491 (r13 flow) | | r13 |
| Frames per cycle | at least 1.0 | 1.0 | 1.0 | bench, workload |
| Loop latency | at most 9 cycles | 8 | 8 | bench, workload |

The IHP planned size is corrected by trial synthesis: K = 4, the smallest
K, gives 31,686 logic cells with the early ABC pass and 39,501 without it.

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

The project needs OpenROAD-flow-scripts in `$FLOW_HOME`, the asap7 and
ihp-sg13g2 kits, Yosys with read_slang, OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, SymbiYosys with Yices, Python 3, ImageMagick for the pictures, and the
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
| `runs/` | Run table, run records and pictures |
