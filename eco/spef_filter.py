#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spef_filter.py
# SPEF without the parasitics of the nets an ECO changed
# ------------------------------------------------------------------------------

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--skip", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.skip) as handle:
        skip = {plain(line.strip()) for line in handle if line.strip()}

    names = {}
    dropped = set()
    keeping = True
    in_map = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            if line.startswith("*D_NET"):
                net = line.split()[1]
                net = names.get(net, plain(net))
                keeping = net not in skip
                if not keeping:
                    dropped.add(net)
            if keeping:
                out.write(line)
            if line.startswith("*END"):
                keeping = True

    missing = skip - dropped
    print(f"spef_filter: {len(dropped)} nets left out of {args.out}, "
          f"{len(missing)} named nets not in the SPEF")
    if not names:
        sys.exit(f"spef_filter: no name map in {args.spef}")


if __name__ == "__main__":
    main()
