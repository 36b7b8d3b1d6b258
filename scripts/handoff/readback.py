#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# readback.py
# Read-back of the hand-off views of one level
# ------------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SOUTH = re.compile(r"^(s_raw_|s_cor_|m_coef_)")

# Sign-off bounds the resets by set_max_delay -ignore_clock_latency into their
# synchronizers. A model turns that into a setup arc against the tree, so the
# two figures are not comparable.
ASYNC_PORTS = ("rst_n", "ring_rst_n")

# Slack in ns below which a port is taken as unconstrained
UNCONSTRAINED_NS = 1e20


class Verdicts:
    def __init__(self):
        self.items = []

    def record(self, ok, item, detail):
        self.items.append((item, ok))
        print(f"{'PASS' if ok else 'FAIL'}  {item:<24} {detail}", flush=True)

    def failed(self):
        return [item for item, ok in self.items if not ok]


# ==============================================================================
# Sessions
# ==============================================================================


def run_session(tool, script, env, log):
    """Run one openroad or sta session and return its read-back lines."""
    command = [tool, "-exit", "-no_splash"]
    if tool == "openroad":
        command += ["-no_init", "-threads", "4"]
    command.append(script)
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **env}, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    with open(log, errors="replace") as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if status != 0 or errors:
        first = errors[0] if errors else f"exit status {status}"
        raise RuntimeError(f"{os.path.basename(script)} failed: {first} ({log})")
    lines = [line.split()[1:] for line in text.splitlines() if line.startswith("readback ")]
    if not lines:
        raise RuntimeError(f"{os.path.basename(script)} printed nothing ({log})")
    return lines


def bad_line(words):
    raise RuntimeError(f"unparsed line: readback {' '.join(words)}")


# ==============================================================================
# Abstract
# ==============================================================================


def check_lef(args, lef, verdicts, log):
    lines = run_session("openroad", os.path.join(HERE, "readback_lef.tcl"),
                        {"READBACK_TECH_LEF": args.tech_lef, "READBACK_LEF": lef}, log)
    dbu = None
    size = None
    levels = {}
    shapes = {}
    gate_models = set()
    for words in lines:
        if words[0] == "gate_model" and len(words) == 3:
            if words[2] == "1":
                gate_models.add(words[1])
        elif words[0] == "dbu" and len(words) == 2:
            dbu = float(words[1])
        elif words[0] == "layer" and len(words) == 3:
            levels[words[1]] = int(words[2])
        elif words[0] == "size" and len(words) == 3:
            size = [int(value) for value in words[1:]]
        elif words[0] == "pin" and len(words) == 8:
            name, use, layer = words[1:4]
            box = [int(value) / dbu for value in words[4:]]
            shapes.setdefault(name, {"use": use, "boxes": []})["boxes"].append((layer, box))
        else:
            bad_line(words)
    if dbu is None or size is None or not shapes:
        raise RuntimeError(f"no outline or no pins in {lef}")

    width, height = size[0] / dbu, size[1] / dbu
    want_width, want_height = args.die
    ok = abs(width - want_width) < 0.001 and abs(height - want_height) < 0.001
    verdicts.record(ok, "lef outline", f"{width:g} x {height:g} um, specified {want_width:g} x {want_height:g} um")

    low, high = (levels[name] for name in args.signal_layers)
    edge_misses = []
    layer_misses = []
    signals = 0
    for name, pin in sorted(shapes.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        want = "south" if SOUTH.match(name) else "west"
        edges = set()
        for layer, (x0, y0, x1, y1) in pin["boxes"]:
            if levels.get(layer, 0) < low or levels.get(layer, 0) > high:
                layer_misses.append(f"{name} on {layer}")
            if y0 < 0.001:
                edges.add("south")
            if x0 < 0.001:
                edges.add("west")
            if x1 > width - 0.001:
                edges.add("east")
            if y1 > height - 0.001:
                edges.add("north")
        if edges != {want}:
            edge_misses.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'}, wants {want}")
    verdicts.record(not edge_misses, "lef pin edges",
                    f"{signals} signal pins" + (f", {len(edge_misses)} off: " + "; ".join(edge_misses[:4]) if edge_misses else ""))
    verdicts.record(not layer_misses, "lef pin layers",
                    f"{args.signal_layers[0]} to {args.signal_layers[1]}"
                    + (f", {len(layer_misses)} off: " + "; ".join(layer_misses[:4]) if layer_misses else ""))

    supplies = {name: pin for name, pin in shapes.items() if pin["use"] in ("POWER", "GROUND")}
    supply_misses = []
    for name, pin in sorted(supplies.items()):
        layers = {layer for layer, _ in pin["boxes"]}
        if layers != set(args.supply_layers):
            supply_misses.append(f"{name} on {' '.join(sorted(layers))}")
    detail = f"{len(supplies)} supply pins ({' '.join(sorted(supplies))}) on {' '.join(args.supply_layers)}"
    if supply_misses:
        detail += ", off: " + "; ".join(supply_misses)
    verdicts.record(len(supplies) >= 2 and not supply_misses, "lef supply pins", detail)
    return {name for name in shapes if name not in supplies}, gate_models


def lef_diff_areas(lef):
    """Return {pin: diffusion area} of the abstract's pins that state one."""
    with open(lef) as handle:
        text = handle.read()
    areas = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        values = re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", match.group(2).split("PORT")[0])
        if values:
            areas[match.group(1)] = sum(float(value) for value in values)
    return areas


def check_antennas(lef, gate_models, ports, verdicts):
    """Every pin that reaches a cell inside states its gate or diffusion area."""
    diffs = lef_diff_areas(lef)
    misses = []
    for name, (direction, cells) in sorted(ports.items()):
        has_gate = name in gate_models
        has_diff = diffs.get(name, 0.0) > 0.0
        if direction == "output" and not has_diff:
            misses.append(f"{name} (output) without a diffusion area")
        elif direction == "input" and cells and not (has_gate or has_diff):
            misses.append(f"{name} reaches {cells} cell pins without an area")
        elif direction == "input" and not cells and (has_gate or has_diff):
            misses.append(f"{name} reaches no cell but states an area")
    inputs = sum(1 for direction, _ in ports.values() if direction == "input")
    unconnected = sorted(name for name, (direction, cells) in ports.items() if direction == "input" and not cells)
    detail = (f"{len(gate_models)} gate areas, {len(diffs)} diffusion areas, "
              f"{len(unconnected)} of {inputs} inputs reach no cell")
    if misses:
        detail += f", {len(misses)} off: " + "; ".join(misses[:4])
    verdicts.record(not misses, "lef antennas", detail)


# ==============================================================================
# Netlist
# ==============================================================================


def check_netlist(args, netlist, verdicts, log):
    lines = run_session("sta", os.path.join(HERE, "readback_netlist.tcl"),
                        {"READBACK_LIBS": args.slow_libs, "READBACK_NETLIST": netlist}, log)
    counts = None
    unresolved = []
    ports = {}
    for words in lines:
        if words[0] == "instances" and len(words) == 3:
            counts = [int(value) for value in words[1:]]
        elif words[0] == "unresolved" and len(words) == 3:
            unresolved.append(f"{words[1]} ({words[2]})")
        elif words[0] == "port" and len(words) == 4:
            ports[words[1]] = (words[2], int(words[3]))
        else:
            bad_line(words)
    if counts is None:
        raise RuntimeError("no instance count")
    detail = f"{counts[0]} instances, {counts[1]} unresolved"
    if unresolved:
        detail += ": " + "; ".join(unresolved[:4])
    verdicts.record(counts[0] > 0 and counts[1] == 0, "netlist link", detail)
    return {port: value for port, value in ports.items() if port not in ("VDD", "VSS")}


# ==============================================================================
# Timing models
# ==============================================================================


def read_liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def model_ports(text):
    """Return (name, direction, width or None) of each port of the model."""
    widths = {}
    for match in re.finditer(r'type \("?(\w+)"?\)\s*\{[^}]*?bit_from : (\d+);[^}]*?bit_to : (\d+);', text):
        widths[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    ports = []
    for match in re.finditer(r'bus\("?(\w+)"?\)\s*\{\s*bus_type : "?(\w+)"?;\s*direction : (\w+);', text):
        ports.append((match.group(1), match.group(3), widths[match.group(2)]))
    for match in re.finditer(r'^\s{4}pin\("?([\w]+)"?\)\s*\{\s*direction : (\w+);', text, re.M):
        ports.append((match.group(1), match.group(2), None))
    return ports


def write_wrapper(ports, path):
    declarations = []
    connections = []
    for name, direction, width in ports:
        kind = "input" if direction == "input" else "output"
        bits = f" [{width[0]}:{width[1]}]" if width else ""
        declarations.append(f"  {kind}{bits} {name};")
        connections.append(f"    .{name}({name})")
    with open(path, "w") as handle:
        handle.write("module megrez_nlc_top (" + ", ".join(name for name, _, _ in ports) + ");\n")
        handle.write("\n".join(declarations) + "\n")
        handle.write("  megrez_nlc u_block (\n" + ",\n".join(connections) + "\n  );\n")
        handle.write("endmodule\n")


def operating_point(text):
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"{key}\s*:\s*([-\d.]+)", text)
        found[key] = float(match.group(1)) if match else None
    return found


def flat_slacks(path):
    """Return {role: {port: (slack in ns, endpoint)}} of the flat run's port paths."""
    slacks = {"setup": {}, "hold": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise RuntimeError(f"unparsed line in {path}: {line.strip()}")
            role = fields[2].replace("output ", "")
            if role not in slacks:
                continue
            slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
            for point in (endpoint, startpoint):
                if "/" not in point and (point not in slacks[role] or slack < slacks[role][point][0]):
                    slacks[role][point] = (slack, endpoint)
    return slacks


def model_arcs(text):
    """Return the setup arcs, clock-to-output delays at the least load and tree delays of the model."""
    arcs = {"setup": {}, "output": {}, "tree": {}}
    pins = list(re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text))
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        block = text[match.end():end]
        for timing in re.finditer(r"timing_type : (\w+);(.*?)(?=timing\(\)|$)", block, re.S):
            kind, body = timing.groups()
            values = [float(row.split(",")[0]) for row in re.findall(r'values\("([^"]+)"\)', body)]
            if not values:
                continue
            if kind == "setup_rising":
                arcs["setup"][match.group(1)] = max(values)
            elif kind == "rising_edge":
                arcs["output"][match.group(1)] = max(values[0::2])
            elif kind == "max_clock_tree_path":
                arcs["tree"][match.group(1)] = max(values)
    return arcs


def sdc_figures(path):
    """Return the mean arrivals {(corner, clock): value} and the late derate."""
    with open(path) as handle:
        text = handle.read()
    arrivals = {}
    for corner, clock, value in re.findall(r"set ::nlc_mean_arrival\((\w+),(\w+)\)\s+(\S+)", text):
        arrivals[(corner, clock)] = float(value)
    match = re.search(r"set_timing_derate -late .*?([\d.]+)\s*$", text, re.M)
    if not arrivals or not match:
        raise RuntimeError(f"no mean arrivals or no late derate in {path}")
    return arrivals, float(match.group(1)) - 1.0


def reference_spread(path):
    """Return {clock: largest offset of the reference register's late or early arrival from the mean}."""
    fields = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise RuntimeError(f"unparsed line in {path}: {line.strip()}")
            fields[words[0]] = words[1]
    return {clock: max(float(fields[f"{clock}_late"]) - float(fields[clock]),
                       float(fields[clock]) - float(fields[f"{clock}_early"]))
            for clock in ("clk", "ring_clk")}


def tolerance(port, clock, spread, derate, arcs):
    """Allowed gap between the model's and the flat run's slack of a port.

    The hand-off SDC counts from the mean, sign-off from the reference register
    at its late or early arrival (spread). The model holds one delay where the
    flat run derates launch and capture apart, which moves a check by the
    derate on the path that the arc stands for. For an output that is the
    clock-to-output delay. For an input it is the tree L and the data path D,
    and since the setup arc S is D - L plus a setup time, D + L <= 2L + |S|.
    """
    if port in arcs["output"]:
        return spread + derate * arcs["output"][port]
    return spread + derate * (2 * arcs["tree"][clock] + abs(arcs["setup"].get(port, 0.0)))


def port_clock(port):
    return "ring_clk" if re.match(r"^(ring_|scan_in\[7\]|scan_out\[7\])", port) else "clk"


# Clock-gate enables: the model checks them as a register input, the flat run
# against the gate's own edge, so their figures differ by design.
GATE_ENABLE = re.compile(r"/(GATE|ENA)$")


def check_model(args, mode, corner, model, sdc, verdicts, work):
    item = f"model {mode} {corner}"
    text = read_liberty_text(model)
    libs = args.slow_libs if corner == "slow" else args.fast_libs
    kit = operating_point(read_liberty_text(libs.split()[0]))
    own = operating_point(text)
    verdicts.record(own == kit, f"{item} corner",
                    f"model at {own['nom_voltage']} V {own['nom_temperature']} C, "
                    f"kit corner at {kit['nom_voltage']} V {kit['nom_temperature']} C")

    wrapper = os.path.join(work, f"wrapper_{mode}_{corner}.v")
    write_wrapper(model_ports(text), wrapper)
    lines = run_session("sta", os.path.join(HERE, "readback_model.tcl"), {
        "READBACK_LIBS": libs, "READBACK_MODEL": model, "READBACK_WRAPPER": wrapper,
        "READBACK_CORNER": corner, "READBACK_SDC": sdc}, os.path.join(work, f"model_{mode}_{corner}.log"))

    scale = None
    model_slacks = {"setup": {}, "hold": {}}
    for words in lines:
        if words[0] == "unit" and len(words) == 2:
            scale = {"p": 1e-3, "n": 1.0}[words[1]]
        elif words[0] == "slack" and len(words) == 4 and words[1] in model_slacks:
            model_slacks[words[1]][words[2]] = float(words[3])
        else:
            bad_line(words)
    if scale is None:
        raise RuntimeError("no time unit")

    flat_corner = args.flat_corners[CORNERS.index(corner)]
    flat = flat_slacks(os.path.join(args.flat, mode, flat_corner, "sta.tsv"))
    arrivals, derate = sdc_figures(sdc)
    spreads = reference_spread(os.path.join(args.arrivals, f"arrival_{corner}.txt"))
    arcs = model_arcs(text)

    for role in ("setup", "hold"):
        pairs = []
        missing = []
        gates = []
        for port, (flat_slack, endpoint) in sorted(flat[role].items()):
            if port in ASYNC_PORTS or flat_slack > UNCONSTRAINED_NS:
                continue
            if GATE_ENABLE.search(endpoint):
                gates.append(port)
                continue
            if port not in model_slacks[role]:
                missing.append(port)
                continue
            model_slack = model_slacks[role][port] * scale
            clock = port_clock(port)
            allowed = tolerance(port, clock, spreads[clock], derate, arcs) * scale
            pairs.append((abs(model_slack - flat_slack) - allowed, port, flat_slack, model_slack, allowed))
        if not pairs and not missing:
            verdicts.record(False, f"{item} {role}", "no port paths to compare")
            continue
        worst_flat = min(pairs, key=lambda pair: pair[2]) if pairs else None
        worst_gap = max(pairs) if pairs else None
        detail = f"{len(pairs)} ports"
        if worst_flat:
            detail += (f", worst {worst_flat[1]} flat {worst_flat[2] / scale:.4g} model {worst_flat[3] / scale:.4g}"
                       f", largest gap {worst_gap[1]} {abs(worst_gap[3] - worst_gap[2]) / scale:.3g}"
                       f" against {worst_gap[4] / scale:.3g}")
        if gates:
            detail += f", not compared at a clock-gate enable: {' '.join(gates)}"
        if missing:
            detail += f", {len(missing)} without a model path: {' '.join(missing[:4])}"
        verdicts.record(not missing and worst_gap[0] <= 0, f"{item} {role}", detail)


# ==============================================================================
# Read-back
# ==============================================================================


def readback(args, views, work):
    """Check every view and return the list of failed items."""
    verdicts = Verdicts()
    os.makedirs(work, exist_ok=True)

    files = {
        "gds": "megrez_nlc.gds",
        "lef": "megrez_nlc.lef",
        "netlist": "megrez_nlc.v",
        "spef slow": "megrez_nlc_slow.spef",
        "spef fast": "megrez_nlc_fast.spef",
    }
    for mode in MODES:
        files[f"sdc {mode}"] = f"{args.level}_{mode}.sdc"
        for corner in CORNERS:
            files[f"model {mode} {corner}"] = f"megrez_nlc_{mode}_{corner}.lib"
    paths = {key: views.get(key, os.path.join(args.views, name)) for key, name in files.items()}
    present = {}
    for key, path in paths.items():
        present[key] = os.path.isfile(path) and os.path.getsize(path) > 0
        verdicts.record(present[key], f"file {key}", path)

    def guarded(item, check, *inputs):
        if not all(present[key] for key in inputs):
            verdicts.record(False, item, "not run, a view is missing")
            return None
        try:
            return check()
        except Exception as error:
            verdicts.record(False, item, f"{type(error).__name__}: {error}")
            return None

    lef_read = guarded("lef", lambda: check_lef(args, paths["lef"], verdicts,
                                                os.path.join(work, "lef.log")), "lef")
    netlist_ports = guarded("netlist", lambda: check_netlist(args, paths["netlist"], verdicts,
                                                             os.path.join(work, "netlist.log")), "netlist")
    if lef_read is not None and netlist_ports is not None:
        lef_pins, gate_models = lef_read
        only = sorted(lef_pins ^ set(netlist_ports))
        verdicts.record(not only, "ports", f"{len(netlist_ports)} in the netlist and the LEF"
                        + (f", in one only: {' '.join(only[:6])}" if only else ""))
        if args.antenna:
            guarded("lef antennas", lambda: check_antennas(paths["lef"], gate_models, netlist_ports, verdicts),
                    "lef", "netlist")
    elif args.antenna:
        verdicts.record(False, "lef antennas", "not run, the abstract or the netlist was not read")

    for mode in MODES:
        for corner in CORNERS:
            key = f"model {mode} {corner}"
            guarded(key, lambda: check_model(args, mode, corner, paths[key], paths[f"sdc {mode}"],
                                             verdicts, work), key, f"sdc {mode}")
    return verdicts.failed()


def move_pin_west(lef, out):
    """Copy the LEF with its first south pin moved to the west edge."""
    with open(lef) as handle:
        text = handle.read()
    for match in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        name, body = match.groups()
        if not SOUTH.match(name):
            continue
        rects = list(re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body))
        if not rects:
            continue

        def to_west(rect):
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
            return f"RECT 0 {x0:.3f} {y1 - y0:.3f} {x1:.3f} ;"

        moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", to_west, body)
        with open(out, "w") as handle:
            handle.write(text[:match.start(2)] + moved + text[match.end(2):])
        return name
    raise RuntimeError(f"no south pin in {lef}")


def strip_antenna(lef):
    """Remove the antenna areas of the first pin that states a gate area, in place."""
    with open(lef) as handle:
        text = handle.read()
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        if "ANTENNAGATEAREA" not in body:
            continue
        stripped = re.sub(r"^\s*ANTENNA\w+[^;]*;\n", "", body, flags=re.M)
        with open(lef, "w") as handle:
            handle.write(text[:match.start(2)] + stripped + text[match.end(2):])
        return match.group(1)
    raise RuntimeError(f"no pin with a gate area in {lef}")


def faults(args):
    work = os.path.join(args.out, "views")
    os.makedirs(work, exist_ok=True)
    views = {}

    lef = os.path.join(work, "megrez_nlc.lef")
    moved = move_pin_west(os.path.join(args.views, "megrez_nlc.lef"), lef)
    views["lef"] = lef
    print(f"fault: {moved} moved to the west edge of the LEF")
    if args.antenna:
        print(f"fault: antenna areas of {strip_antenna(lef)} removed from the LEF")

    for mode in MODES:
        wrong = os.path.join(work, f"megrez_nlc_{mode}_fast.lib")
        shutil.copy(os.path.join(args.views, f"megrez_nlc_{mode}_slow.lib"), wrong)
        views[f"model {mode} fast"] = wrong
        print(f"fault: slow {mode} model given as the fast one")

    failed = readback(args, views, os.path.join(args.out, "readback"))
    expected = ["lef pin edges"] + (["lef antennas"] if args.antenna else []) + [f"model {mode} fast {check}" for mode in MODES
                                    for check in ("corner", "setup", "hold")]
    missed = [item for item in expected if item not in failed]
    extra = [item for item in failed if item not in expected]
    for item in expected:
        print(f"{'MISSED' if item in missed else 'CAUGHT'}  {item}")
    for item in extra:
        print(f"UNEXPECTED  {item} failed on a view that was not altered")
    verdict = "PASS" if not missed and not extra else "FAIL"
    print(f"HANDOFF FAULTS {verdict} {args.level}: {len(expected) - len(missed)} of {len(expected)} faults caught")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--signal-layers", nargs=2, required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--flat-corners", nargs=2, required=True)
    parser.add_argument("--arrivals", required=True, help="folder of the measured arrival files")
    parser.add_argument("--antenna", action="store_true", help="the abstract must state antenna areas")
    parser.add_argument("--out", required=True)
    parser.add_argument("--faults", action="store_true")
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    if args.faults:
        return faults(args)
    failed = readback(args, {}, args.out)
    verdict = "FAIL" if failed else "PASS"
    print(f"HANDOFF READBACK {verdict} {args.level}" + (f": {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
