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

![Placement of nlc_asap7](doc/images/nlc_asap7_place.png)

The picture is the placed `nlc_asap7` level (run r02), 154 x 77 um, with the
coefficient registers, accumulators, corrected delay line and raw-path
registers highlighted (`make picture`). The stream and coefficient pins are
on the south edge.

## Status

The block is **not signed off**. Both levels are synthesized, placed on the
designed floorplan and taken through the clock tree and timing repair. The
IHP level is routed, has a GDS, and had its first whole `signoff run`
(runs/r06): 24 checks passed, among them drc, lvs, routing, antenna, grid,
ir, power, clocks, crossings, equiv, rtl, gatesim, coverage and bench. The
ASAP7 level is routed with no router violations and has a GDS (runs/r07),
but no whole sign-off run yet.

Closed: the specification, interface and review table (`doc/`), the
reference model and its cases (`model/`, `tests/cases/`), the full RTL
(`rtl/`), the testbench with twelve runs (`tb/`), the four-state run, the
scan shift simulation, constraints by mode and kit (`constraints/`), the flow
with the team's floorplan, pin, slice-row, power-grid, scan and repair
scripts (`flow/`), and CI.

Open, with figures in the table below and in `signoff/pending`:

- IHP setup misses by 0.557 ns with sign-off extraction on the correlator
  path (36 endpoints), and -0.761 ns at placement against the aim of
  -0.29 ns.
- IHP electrical: `scan_en` is not buffered (3,170 scan-enable pins over the
  slew limit), and two clock buffers below one clock gate drive 16 sinks
  against 8.
- Mutants: 23 of 30 caught on ASAP7 and 22 of 30 on IHP, against 26. Five
  survivors sit in the 32-bit correlator saturation, which in-range inputs
  never reach, and two are clock-gate enables whose change no output shows.
- IHP has 39,501 logic cells at K = 4, the smallest K, against a plan of
  about 29,000.
- ASAP7: the whole sign-off run. Its port registers lie
  within 29.6 ps of the mean clock arrival, against 30 ps, with placement
  parasitics only.
- The slice-row distance after repair is checked on the placed database
  only. Coverage runs in the whole sign-off, not yet in CI, since the RTL is
  not frozen.

## Targets and results

The figures come from the runs in `runs/`, made on the RTL of commit
366877c with the flow of commit f40558c, and from the floorplan check of
`make ci` at commit b4519c2, whose RTL and flow settings are the same. The timing is at the slow corner with scan
flip-flops, clock gates, 5% derates and the specified uncertainty.

| Target | Specification | nlc_asap7 | nlc_sg13g2 | Source |
|---|---|---|---|---|
| Setup at placement | 943 ps / 5.71 ns, WNS within 5% | +4.8 ps | -0.761 ns | r02, r03 |
| Setup after tree and repair | WNS >= 0 | +0.2 ps | -0.005 ns | r04 |
| Setup after routing, flow extraction | WNS >= 0 | -0.33 ps | -0.250 ns | r07, r05 |
| Setup, sign-off extraction | WNS >= 0 | not run | -0.557 ns | r06 |
| Global routing overflow | none | 0 | 0 | r07, r05 |
| Router violations | none | 0 | 0 | r07, r05 |
| DRC, LVS, antennas | clean | not run | pass | r06 |
| Static IR drop | 2% / 3% | not run | 0.15%, fed at every TopMetal1 pin | r06 |
| Power, workload | | not run | 78.7 mW | r06 |
| Hold at the fast corner | WNS >= 0 | met after repair | met after repair | r04 |
| Size | about 46,000 / 29,000 cells | 48,929 logic cells | 39,501 logic cells | r01, r03 |
| Outline | 2:1, long edge south | 154.44 x 77.22 um | 1436.4 x 718.2 um | floorplan check |
| Starting utilization | 58% with scan cells | 58.00% | 57.99% | floorplan check |
| Pin sides and order | south in order, others west | 227 south in order, 26 west | 179 south in order, 26 west | floorplan check |
| Slice-row sites | within 2 um / 10 um | 0.00 um (1,136 regs) | 0.00 um (704 regs) | floorplan check, global placement |
| Scan chains | 7 on clk, 1 on ring_clk | 618 x 6, 617, 449 | 401 x 6, 397, 344 | floorplan check |
| Frames per cycle | at least 1.0 | 1.0 | 1.0 | bench, workload |
| Loop latency | at most 9 cycles | 8 | 8 | bench, workload |
| Port registers from mean clk arrival | 30 ps / 300 ps | -18.8 to +29.6 ps (placement parasitics, r04) | 87.5 ps (sign-off) | r04, r06 |
| Coverage, lines and branches | 90% | not run | 99.3%, 96.0% | r06 |
| Hold, sign-off extraction | WNS >= 0 | not run | +0.045 ns | r06 |
| SLVT share | at most 32% of cells | 7.2% after placement | not applicable | r02 |

## Use

The test command, which CI runs, is:

    make ci

It runs the model's own tests, the four-state run, the bench and mutants of
both levels through the sign-off command, the flow of both levels through
global placement with its constraint checks, the early sign-off runs and the
floorplan check. `make signoff` builds every level to GDS and runs the whole
sign-off. `make cases` regenerates the test cases from the model.

The project needs OpenROAD-flow-scripts in `$FLOW_HOME`, the asap7 and
ihp-sg13g2 kits, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, Python 3, and the sign-off command `signoff`, which is the project's
sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review |
| `model/` | Reference model, case generator and its tests |
| `rtl/` | Synthesizable RTL, one module per file |
| `tb/` | Testbench and its known misses |
| `tests/cases/` | Generated test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks by stage |
| `designs/`, `signoff/` | Sign-off configuration and locked limits |
| `scripts/` | Four-state run, floorplan check, layout picture |
| `runs/` | Run table and run records |
