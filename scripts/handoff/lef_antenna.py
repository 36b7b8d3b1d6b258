#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lef_antenna.py
# Antenna areas of the abstract's signal pins
# ------------------------------------------------------------------------------

import argparse
import re
import sys

PIN_BLOCK = re.compile(r"^(  PIN (\S+)\n)(.*?)(^  END \2\n)", re.M | re.S)


def fail(message):
    sys.exit(f"lef_antenna: {message}")


def cell_areas(paths):
    """Return {(macro, pin): (gate area, diffusion area)} from the kit's cell LEFs."""
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro.group(2), re.M | re.S):
                body = pin.group(2).split("PORT")[0]
                gate = sum(float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", body))
                diff = sum(float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", body))
                areas[(macro.group(1), pin.group(1))] = (gate, diff)
    if not any(gate or diff for gate, diff in areas.values()):
        fail("the cell LEFs carry no antenna areas")
    return areas


def pin_loads(path):
    """Return {port: [(master, pin)]} of the cells on each port's net."""
    loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 1:
                loads.setdefault(words[0], [])
            elif len(words) == 3:
                loads.setdefault(words[0], []).append((words[1], words[2]))
            else:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--pins", required=True, help="port, master and pin of each cell on a port's net")
    args = parser.parse_args()

    areas = cell_areas(args.cell_lefs)
    loads = pin_loads(args.pins)
    with open(args.lef) as handle:
        text = handle.read()

    def annotate(match):
        head, name, body, tail = match.groups()
        if "USE SIGNAL" not in body:
            return match.group(0)
        if name not in loads:
            fail(f"no cells listed for pin {name}")
        if not loads[name]:
            return match.group(0)
        gate = diff = 0.0
        for master, pin in loads[name]:
            if (master, pin) not in areas:
                fail(f"{master}/{pin} on {name} is not in the cell LEFs")
            gate += areas[(master, pin)][0]
            diff += areas[(master, pin)][1]
        if not gate and not diff:
            fail(f"pin {name} reaches no gate and no diffusion")
        lines = []
        if diff:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;\n")
        if gate:
            lines += ["    ANTENNAMODEL OXIDE1 ;\n", f"    ANTENNAGATEAREA {gate:.4f} ;\n"]
        before, port, after = body.partition("    PORT\n")
        if not port:
            fail(f"pin {name} has no PORT")
        return head + before + "".join(lines) + port + after + tail

    text, count = PIN_BLOCK.subn(annotate, text)
    if not count:
        fail(f"no PIN in {args.lef}")
    with open(args.lef, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
