#!/usr/bin/env python3
# ============================================================================
# power_sources.py : bump feed points on the top's M9 straps
# ============================================================================
"""Print the [power] sources of a level as TOML: the feed points of a
regular bump array on the level's top straps.

The bumps of each rail stand on a square grid of --pitch microns, and the
VSS grid is offset by half a pitch in x and in y, so that the two rails form
a checkerboard. Each bump's pad of --pad microns lands on every strap of its
net that it covers, so each such strap gets feed points every --step microns
along the pad's length.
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
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=1.6)
    parser.add_argument("--columns", type=int, default=0, help="bump columns of one checkerboard lattice")
    parser.add_argument("--rows", type=int, default=0, help="bump rows of that lattice")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    parser.add_argument("--update", help="sign-off configuration whose sources lists are replaced")
    args = parser.parse_args()

    found, units = stripes(args.def_file, args.layer, args.nets)
    x0, y0, x1, y1 = (value / units for value in die_area(args.def_file))
    for net in args.nets:
        if not found[net]:
            raise SystemExit(f"{args.def_file}: net {net} has no vertical stripe on {args.layer}")

    half = args.pad / 2
    bumps = {net: [] for net in args.nets}
    if args.columns:
        # One lattice over the die, the rails alternating as on a checkerboard
        width = (x1 - x0) / args.columns
        height = (y1 - y0) / args.rows
        for column in range(args.columns):
            for row in range(args.rows):
                net = args.nets[(column + row) % 2]
                bumps[net].append((x0 + (column + 0.5) * width, y0 + (row + 0.5) * height))
    else:
        for index, net in enumerate(args.nets):
            offset = args.pitch / 2 + index * args.pitch / 2
            x = x0 + offset
            while x < x1:
                y = y0 + offset
                while y < y1:
                    bumps[net].append((x, y))
                    y += args.pitch
                x += args.pitch

    text = []
    for net in args.nets:
        points = []
        for x, y in bumps[net]:
            straps = [centre for centre in found[net] if abs(centre - x) <= half]
            if not straps:
                raise SystemExit(f"{args.def_file}: no {net} strap under the pad at x {x:.3f}")
            low = max(y0, y - half)
            high = min(y1, y + half)
            count = max(1, round((high - low) / args.step))
            for strap in straps:
                for step in range(count):
                    points.append(f'["{args.layer}", {strap:.3f}, {low + (step + 0.5) * (high - low) / count:.3f}]')
        text.append(f"sources.{net} = [")
        for start in range(0, len(points), 3):
            text.append("  " + ", ".join(points[start:start + 3]) + ",")
        text.append("]")

    if not args.update:
        print("\n".join(text))
        return 0

    # Both lists are replaced where they stand in the configuration
    with open(args.update) as handle:
        lines = handle.read().split("\n")
    starts = [index for index, line in enumerate(lines) if re.match(r"sources\.\w+ = \[", line)]
    if len(starts) != len(args.nets):
        raise SystemExit(f"{args.update}: expected {len(args.nets)} sources lists, found {len(starts)}")
    end = starts[-1]
    while lines[end] != "]":
        end += 1
        if end == len(lines):
            raise SystemExit(f"{args.update}: unterminated sources list")
    lines[starts[0]:end + 1] = text
    with open(args.update, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
