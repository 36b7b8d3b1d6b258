#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_sdc.py
# Stand-alone hand-off SDC from a sign-off SDC
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

ARRIVAL_CALL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(
    r"^(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)((?:\s+-(?:max|min))?)\s+(\S+)(\s+.*)$")
SECTION = re.compile(r"^# =+$")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def read_arrivals(path):
    """Return the fields of one measured arrival file as a dict."""
    fields = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            fields[words[0]] = words[1]
    for key in ("corner", "database", "parasitics", "unit", "clk", "ring_clk"):
        if key not in fields:
            fail(f"{path}: no {key}")
    return fields


def read_slews(path):
    """Return (corner, unit, [(port, max rise, max fall, min rise, min fall)]) of one slew file."""
    fields = {}
    slews = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) == 2 and words[0] in ("corner", "unit"):
                fields[words[0]] = words[1]
                continue
            try:
                values = [float(word) for word in words[1:]]
            except ValueError:
                values = []
            if len(values) != 4 or min(values) <= 0.0:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            slews.append((words[0].strip("{}"), words[1:]))
    if "corner" not in fields or "unit" not in fields or not slews:
        fail(f"{path}: no corner, no unit or no slews")
    if not any(port in ("clk", "ring_clk") for port, _ in slews):
        fail(f"{path}: no clock port among the slews")
    return fields["corner"], fields["unit"], slews


def slew_section(slew_files, arrivals):
    """Return the model SDC's input transitions, one table for each corner."""
    lines = [
        "# ==============================================================================",
        "# Input slews",
        "# ==============================================================================",
        "",
        "# The models' input arcs are scalar, so they are written at the slews that",
        "# the sign-off driving cell gives at each pin, without that cell's delay.",
        "# Columns: port, max rise, max fall, min rise, min fall.",
    ]
    for path, fields in zip(slew_files, arrivals):
        corner, unit, slews = read_slews(path)
        if corner != fields["corner"] or unit != fields["unit"]:
            fail(f"{path}: corner {corner} in {unit}, arrivals at {fields['corner']} in {fields['unit']}")
        lines.append(f"set ::nlc_input_slew({corner}) {{")
        for port, values in slews:
            lines.append(f"  {{{port}}}".ljust(22) + " ".join(value.rjust(9) for value in values))
        lines.append("}")
    lines += [
        "foreach {port max_rise max_fall min_rise min_fall} $::nlc_input_slew($::nlc_corner) {",
        "  set_input_transition -max -rise $max_rise [get_ports $port]",
        "  set_input_transition -max -fall $max_fall [get_ports $port]",
        "  set_input_transition -min -rise $min_rise [get_ports $port]",
        "  set_input_transition -min -fall $min_fall [get_ports $port]",
        "}",
        "",
    ]
    return lines


def header(name, description, arrivals, root):
    rule = "# " + "-" * 78
    lines = [rule, f"# {name}", f"# {description}", rule, ""]
    lines += [
        "# Port delays count from the mean clock arrival at the registers, as in",
        "# sign-off. Inputs add the mean to their budget and outputs subtract it,",
        "# because the outside register is clocked at that mean arrival.",
        "",
        "# Corner of the session, slow or fast",
        "if {![info exists ::nlc_corner] || $::nlc_corner ni {slow fast}} {",
        '  error "set nlc_corner to slow or fast before reading this file"',
        "}",
        "",
    ]
    for fields in arrivals:
        database = os.path.relpath(fields["database"], root)
        parasitics = os.path.relpath(fields["parasitics"], root)
        lines.append(f"# {fields['corner']}: mean_clock_arrival on {database} with {parasitics}, "
                     f"in {fields['unit']}")
    for fields in arrivals:
        for clock in ("clk", "ring_clk"):
            key = f"({fields['corner']},{clock})"
            lines.append(f"set ::nlc_mean_arrival{key:<16} {fields[clock]}")
    lines.append("")
    return lines


def rewrite(lines, model):
    """Return the body with numeric arrivals, and the crossings guarded."""
    clocks = {}
    body = []
    index = 0
    while index < len(lines):
        line = lines[index]
        text = line.strip()
        index += 1

        # Banner of the sign-off file
        if index <= 4 and text.startswith("#"):
            continue

        if text == "source /opt/signoff/sdc.tcl":
            if index < len(lines) and not lines[index].strip():
                index += 1
            continue
        if model and re.match(r"^(set_driving_cell|set_load)\b", text):
            continue

        match = ARRIVAL_CALL.match(text)
        if match:
            variable, clock = match.groups()
            clocks[variable] = clock
            body.append(f"set {clock}_arrival $::nlc_mean_arrival($::nlc_corner,{clock})")
            continue

        match = PORT_DELAY.match(line)
        if match:
            command, space, variable, side, value, rest = match.groups()
            if variable not in clocks:
                fail(f"port delay against unknown arrival ${variable}: {text}")
            sign = "+" if command == "set_input_delay" else "-"
            delay = f"[expr {{{value} {sign} ${clocks[variable]}_arrival}}]"
            body.append(f"{command}{space}-clock {clocks[variable]}{side} {delay}{rest}")
            continue

        # The crossings name pins inside the block, which the timing models
        # already hold, so they are read only where the netlist is linked.
        if SECTION.match(text) and index < len(lines) and lines[index].strip() == "# Crossings":
            body += [line, lines[index], lines[index + 1], ""]
            index += 2
            rest = "\n".join(lines[index:])
            found = re.search(r"\[get_pins (\S+)\]", rest)
            if not found:
                fail("no pin in the crossings section")
            body.append("# Pins inside the block, read only where its netlist is linked")
            body.append(f"if {{[llength [get_pins -quiet {found.group(1)}]]}} {{")
            inner_lines = lines[index:]
            while inner_lines and not inner_lines[0].strip():
                inner_lines.pop(0)
            body += [("  " + inner) if inner.strip() else "" for inner in inner_lines]
            while body and not body[-1]:
                body.pop()
            body.append("}")
            break
        body.append(line)

    joined = "\n".join(body)
    for word in ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff", "{*}$"):
        if word in joined:
            fail(f"'{word}' is left in the hand-off SDC")
    if not clocks:
        fail("no at_mean_arrival in the sign-off SDC")
    while body and not body[0].strip():
        body.pop(0)
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="sign-off SDC of one mode")
    parser.add_argument("--arrivals", nargs=2, required=True, help="measured files, slow then fast")
    parser.add_argument("--description", required=True)
    parser.add_argument("--model", action="store_true", help="leave out drivers and loads")
    parser.add_argument("--slews", nargs=2, help="measured input slews, slow then fast, for --model")
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arrivals = [read_arrivals(path) for path in args.arrivals]
    if [fields["corner"] for fields in arrivals] != ["slow", "fast"]:
        fail("arrival files must be given slow, then fast")
    with open(args.sdc) as handle:
        lines = handle.read().splitlines()

    name = os.path.basename(args.out)
    text = header(name, args.description, arrivals, os.path.abspath(args.root))
    if args.model:
        if not args.slews:
            fail("--model needs --slews")
        text += slew_section(args.slews, arrivals)
    text += rewrite(lines, args.model)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
