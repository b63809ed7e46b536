#!/usr/bin/env python3
"""Copy a DEF with one placed component moved by one site to the east.

A changed layout for the GDS comparison (make gds-repro): the first
component in COMPONENTS whose placement is PLACED moves by the given
distance in DEF units (54, one ASAP7 site at 1000 units a micron). A DEF
without such a component is an error.

Usage: def_nudge.py IN.def OUT.def [--dx 54]
"""

import argparse
import re
import sys

PLACED = re.compile(r"(\+ PLACED \( )(-?\d+)( -?\d+ \))")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--dx", type=int, default=54)
    args = parser.parse_args(argv)
    with open(args.source) as handle:
        lines = handle.readlines()
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = PLACED.search(line)
            if match:
                name = line.split()[1]
                moved = int(match.group(2)) + args.dx
                lines[index] = line[:match.start()] + f"{match.group(1)}{moved}{match.group(3)}" + line[match.end():]
                with open(args.target, "w") as handle:
                    handle.writelines(lines)
                print(f"def_nudge: {name} moved by {args.dx} units to x = {moved}")
                return 0
    print(f"def_nudge: {args.source}: no PLACED component", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
