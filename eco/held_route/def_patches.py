#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# def_patches.py
# Patch rectangles (RECT) of the routed nets of a DEF, one a line
# ------------------------------------------------------------------------------
"""Lists the patch rectangles of every regular net of a DEF.

The detailed router writes small metal patches into a net's wire (RECT in
the DEF). The database's path iterator does not return them, and the
decoder that does cannot hand their coordinates to Tcl, so the ECO's
routing step reads them from a DEF of the same database. Each output line
is: net layer x1 y1 x2 y2, in database units. A RECT that this script
cannot read stops it with an error.
"""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")
PATCH = re.compile(
    r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+"
    r"(?:(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+)\s+)*"
    r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+"
    r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)"
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    in_nets = False
    net = None
    patches = 0
    nets = set()
    with open(args.def_file) as source, open(args.out, "w") as out:
        for number, line in enumerate(source, 1):
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                continue
            if not in_nets:
                continue
            start = NET_START.match(line)
            if start:
                net = start.group(1)
            if "RECT" not in line:
                continue
            if "MASK" in line:
                sys.exit(f"def_patches: line {number}: masked patch not handled: {line.strip()}")
            found = PATCH.findall(line)
            if len(found) != line.count("RECT") or net is None:
                sys.exit(f"def_patches: line {number}: patch not read: {line.strip()}")
            for layer, x, y, dx1, dy1, dx2, dy2 in found:
                x, y = int(x), int(y)
                out.write(f"{net} {layer} {x + int(dx1)} {y + int(dy1)} {x + int(dx2)} {y + int(dy2)}\n")
                patches += 1
                nets.add(net)
    if not patches:
        sys.exit("def_patches: no patch found; a routed ASAP7 layout has thousands")
    print(f"def_patches: {patches} patches on {len(nets)} nets")


if __name__ == "__main__":
    main()
