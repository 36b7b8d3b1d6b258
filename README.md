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

The block is **not signed off**. Both levels are routed, repaired by an ECO
with the sign-off parasitics, streamed to GDS and judged by a whole
`signoff run` in both modes at every corner (runs r09 and r10). Every check
passes except mutants, which stays open on both levels (SIGNOFF OPEN, 26
checks passed on ASAP7 and 27 on IHP): 23 and 22 of 30 mutants are caught
against 26. The project's own checks pass on both levels.

The RTL is frozen at commit 366877c. A later RTL change needs a reason from
a report, a review or a failing test. The block is flat on each product, so
the sign-off timing is the flat timing.

Closed: the specification, interface and review table (`doc/`), the
reference model and its cases (`model/`, `tests/cases/`), the RTL (`rtl/`),
the testbench with twelve runs (`tb/`), constraints by mode and kit
(`constraints/`), the flow with the project's floorplan, pin, slice-row,
power-grid, scan, clock-tree, repair and ECO scripts (`flow/`), setup, hold,
slew, load, fanout, clock skew at the port registers, DRC, LVS, antennas,
IR drop and power at sign-off on both levels, the own checks (floorplan,
slice rows after repair, SLVT share, scan shift, four-state) with their
fault runs, and CI with coverage.

Open, with figures in `signoff/pending`:

- Mutants: 23 of 30 caught on ASAP7 and 22 of 30 on IHP, against 26. Five
  survivors sit in the 32-bit correlator saturation, which legal inputs
  never reach, two are clock-gate enables whose change no output shows,
  and on IHP one masks that same saturation flag.
- IHP has 39,501 logic cells at K = 4, the smallest K, against a plan of
  about 29,000 (within the sign-off size limit of 1.5 times).
- IHP misses the placement aim: -0.35 ns at detailed placement against
  -0.29 ns. It is met from the tree on.
- `make signoff` has run in its parts (each level's flow to GDS, then
  `make signoff-LEVEL`, and on ASAP7 the ECO and the recorded run again at
  the raised margin), not yet in one run from a clean checkout.

## Targets and results

The figures come from the runs in `runs/` on the RTL of commit 366877c:
r09 (IHP) with the flow of commit a3a8413 and the ECO of commit fde2262,
and r10 (ASAP7) with the same flow and the ECO margin of commit fa9288b.
Their sign-off figures are in `runs/signoff.csv`. Timing is at the slow
corner for setup and the fast corner for hold, with scan flip-flops, clock
gates, 5% derates and the specified uncertainty.

| Target | Specification | nlc_asap7 | nlc_sg13g2 | Source |
|---|---|---|---|---|
| Setup at placement | 943 ps / 5.71 ns, WNS within 5% | -4.51 ps | -0.35 ns | r09, r10 |
| Setup, sign-off extraction | WNS >= 0 | +6.27 ps | +0.031 ns | r09, r10 |
| Hold, sign-off extraction | WNS >= 0 | +6.99 ps | +0.056 ns | r09, r10 |
| Global routing overflow | none | 0 | 0 | r09, r10 |
| Slew, load, fanout | Liberty and SDC limits | met | met | r09, r10 |
| DRC, LVS, antennas | clean | clean (the kit has no antenna rules) | clean | r09, r10 |
| Static IR drop | 2% / 3% | 0.43% | 0.16% | r09, r10 |
| Power, workload | | 24.6 mW | 78.8 mW | r09, r10 |
| Port registers from mean clk arrival | 30 ps / 300 ps | 19.7 ps | 121 ps | r09, r10 |
| Coverage, lines and branches | 90% | 99.3%, 96% | 99.3%, 96% | r09, r10 |
| Size | about 46,000 / 29,000 cells | 48,929 logic cells | 39,501 logic cells | r01, r03 |
| Outline | 2:1, long edge south | 154.44 x 77.22 um | 1436.4 x 718.2 um | own check |
| Starting utilization | 58% with scan cells | 58.00% | 57.99% | own check |
| Pin sides and order | south in order, others west | 227 south in order, 26 west | 179 south in order, 26 west | own check |
| Slice-row sites after repair | within 2 um / 10 um | 0.00 um (1,136 registers) | 0.00 um (704 registers) | own check |
| SLVT share | at most 32% of cells | 7.5% (final) | not applicable | own check |
| Scan chains | 7 on clk, 1 on ring_clk | 618 x 6, 617, 449 | 401 x 6, 397, 344 | own check |
| Frames per cycle | at least 1.0 | 1.0 | 1.0 | bench, workload |
| Loop latency | at most 9 cycles | 8 | 8 | bench, workload |

## Use

The test command, which CI runs, is:

    make ci

It runs the model's own tests, the four-state run, the bench, coverage and
mutants of both levels through the sign-off command, and the flow of both
levels through global placement with its constraint checks, the early
sign-off runs, the floorplan check, the scan shift simulation and the fault
runs of the own checks.

`make signoff` builds every level to GDS, extracts it with the sign-off
command, runs the ECO, the whole sign-off run and the own checks, and leaves
their logs and verdicts in `build/checks/LEVEL`. `make handoff` then writes
the hand-off views (GDS, LEF, Liberty and SPEF at the slow and fast
corners, netlist, SDC) to `build/handoff/LEVEL`. The Liberty models are
written from the functional SDC, so its input driver is part of their input
arcs, and the SDC files take the mean clock arrival from the sign-off
command's helper (`/opt/signoff/sdc.tcl`). `make cases` regenerates
the test cases from the model, and `make routed-pictures` the pictures in
`runs/`.

The project needs OpenROAD-flow-scripts in `$FLOW_HOME`, the asap7 and
ihp-sg13g2 kits, Yosys with read_slang, OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, Python 3, ImageMagick for the pictures, and the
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
