#!/usr/bin/env python3
# ============================================================================
# power_sources.py : bump feed points on the top's M9 straps
# ============================================================================
"""Print the [power] sources of a level as TOML, one feed point under each
bump of a regular array.

The bumps of each rail stand on a square grid of --pitch microns, and the
two rails' grids are offset by half a pitch in x, so that VDD and VSS bumps
alternate. Each bump feeds the nearest strap of its net on --layer, at the
bump's y.
"""

import argparse
import re
import sys


def stripes(def_path, layer, nets):
    """Centre x (um) of every vertical stripe of each net on the layer, and
    the DEF's database units."""
    units = None
    found = {net: [] for net in nets}
    current = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                in_special = False
            elif in_special and words[0] == "-":
                current = words[1]
            if not in_special or current not in found:
                continue
            match = re.search(
                r"\b%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                % re.escape(layer), line)
            if match:
                _, x0, y0, x1, y1 = (int(value) for value in match.groups())
                if x0 == x1 and y0 != y1:
                    found[current].append(x0)
    if units is None:
        raise SystemExit(f"{def_path}: no UNITS DISTANCE MICRONS line")
    return {net: sorted(x / units for x in xs) for net, xs in found.items()}, units


def die_area(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) for value in match.groups()]
    raise SystemExit(f"{def_path}: no DIEAREA line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=43.2)
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    args = parser.parse_args()

    found, units = stripes(args.def_file, args.layer, args.nets)
    x0, y0, x1, y1 = (value / units for value in die_area(args.def_file))
    for net in args.nets:
        if not found[net]:
            raise SystemExit(f"{args.def_file}: net {net} has no vertical stripe on {args.layer}")

    for index, net in enumerate(args.nets):
        points = []
        x = x0 + args.pitch / 2 + index * args.pitch / 2
        while x < x1:
            strap = min(found[net], key=lambda centre: abs(centre - x))
            y = y0 + args.pitch / 2
            while y < y1:
                points.append(f'["{args.layer}", {strap:.3f}, {y:.3f}]')
                y += args.pitch
            x += args.pitch
        print(f"sources.{net} = [")
        for start in range(0, len(points), 3):
            print("  " + ", ".join(points[start:start + 3]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
