#!/usr/bin/env python3
# ============================================================================
# slice_view.py : reshaped slice abstract for the two-column trial
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

ROW = 0.27
M4_PITCH = 0.048
M4_PHASE = 0.012
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def fail(message):
    sys.exit(f"slice_view: {message}")


def parse(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    macro = None
    size = None
    pins = {}
    order = []
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        text = line.strip()
        if text.startswith("MACRO "):
            macro = text.split()[1]
        elif text.startswith("SIZE "):
            match = re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
            size = (float(match.group(1)), float(match.group(2)))
        elif text.startswith("PIN ") and macro:
            pin = {"name": text.split()[1], "direction": None, "use": None, "shapes": []}
            layer = None
        elif pin is not None and text == f"END {pin['name']}":
            pins[pin["name"]] = pin
            order.append(pin["name"])
            pin = None
        elif text == "OBS":
            in_obs = True
        elif in_obs and text == "END":
            in_obs = False
        elif LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif RECT.match(line):
            box = tuple(float(value) for value in RECT.match(line).groups())
            if pin is not None:
                pin["shapes"].append((layer, box))
            elif in_obs:
                obstructions.append((layer, box))
        elif pin is not None and text.startswith("DIRECTION "):
            pin["direction"] = text.split()[1]
        elif pin is not None and text.startswith("USE "):
            pin["use"] = text.split()[1]

    if macro is None or size is None:
        fail(f"no MACRO with a SIZE in {path}")
    if not obstructions:
        fail(f"no obstructions in {path}")
    for name in order:
        if not pins[name]["shapes"] or pins[name]["use"] is None:
            fail(f"pin {name} has no shape or no USE")
    return macro, size, pins, order, obstructions


# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

def edge_of(box, width):
    if box[0] < 1e-6:
        return "west"
    if abs(box[2] - width) < 1e-6:
        return "east"
    fail(f"signal pin shape {box} lies on neither the west nor the east edge")


def center(pin):
    box = pin["shapes"][0][1]
    return (box[1] + box[3]) / 2


def respace(names, pins, old_size, new_size, north_margin):
    """Same order from south to north, even pitch on M4 tracks, clear of the
    south 6% of the edge and of the north margin of the routed abstract."""
    old_width = old_size[0]
    new_width, new_height = new_size
    names = sorted(names, key=lambda name: center(pins[name]))
    low = 0.06 * new_height
    high = new_height - north_margin
    first = int(-(-(low - M4_PHASE) // M4_PITCH))
    last = int((high - M4_PHASE) // M4_PITCH)
    tracks = last - first + 1
    if tracks < len(names):
        fail(f"{len(names)} pins do not fit on {tracks} M4 tracks")

    placed = {}
    for index, name in enumerate(names):
        track = first + round(index * (tracks - 1) / max(len(names) - 1, 1))
        middle = M4_PHASE + track * M4_PITCH
        shapes = []
        for layer, (x0, y0, x1, y1) in pins[name]["shapes"]:
            if x0 > old_width / 2:
                x0, x1 = new_width - (old_width - x0), new_width - (old_width - x1)
            half = (y1 - y0) / 2
            shapes.append((layer, (x0, middle - half, x1, middle + half)))
        placed[name] = shapes
    return placed


# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

def repeat_supply(shapes, old_size, new_size):
    """Rails and straps keep their layer, width, pitch and phase, and each
    group keeps its anchor to the west edge, the east edge or both."""
    old_width = old_size[0]
    new_width, new_height = new_size
    groups = defaultdict(set)
    for layer, (x0, y0, x1, y1) in shapes:
        groups[(layer, x0, x1, round(y1 - y0, 4))].add(round(y0, 4))

    result = []
    for (layer, x0, x1, thickness), starts in sorted(groups.items()):
        starts = sorted(starts)
        if len(starts) < 2:
            fail(f"supply group on {layer} at x {x0}-{x1} has one shape, no pitch")
        pitch = min(b - a for a, b in zip(starts, starts[1:]))
        phase = starts[0]
        for start in starts:
            steps = (start - phase) / pitch
            if abs(steps - round(steps)) > 1e-3:
                fail(f"supply group on {layer} at x {x0}-{x1} is not periodic")

        if x0 > old_width / 2:
            x0, x1 = new_width - (old_width - x0), new_width - (old_width - x1)
        elif abs(x1 - old_width) < 1e-6:
            x1 = new_width

        y0 = phase
        while y0 + thickness / 2 <= new_height + 1e-6:
            result.append((layer, (x0, y0, x1, y0 + thickness)))
            y0 += pitch
    return result


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def write_shapes(out, shapes, indent):
    layer = None
    for shape_layer, box in shapes:
        if shape_layer != layer:
            out.write(f"{indent}LAYER {shape_layer} ;\n")
            layer = shape_layer
        out.write(f"{indent}  RECT  {' '.join(number(value) for value in box)} ;\n")


def main():
    parser = argparse.ArgumentParser(description="Reshaped slice abstract")
    parser.add_argument("--lef", required=True, help="routed slice abstract")
    parser.add_argument("--rows", type=int, required=True, help="new height in rows")
    parser.add_argument("--width", type=float, required=True, help="new width in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macro, old_size, pins, order, obstructions = parse(args.lef)
    new_size = (args.width, round(args.rows * ROW, 4))

    signals = [name for name in order if pins[name]["use"] == "SIGNAL"]
    sides = defaultdict(list)
    for name in signals:
        sides[edge_of(pins[name]["shapes"][0][1], old_size[0])].append(name)
    north_margin = old_size[1] - max(center(pins[name]) for name in signals)
    placed = {}
    for names in sides.values():
        placed.update(respace(names, pins, old_size, new_size, north_margin))
    for name in order:
        if pins[name]["use"] in ("POWER", "GROUND"):
            placed[name] = repeat_supply(pins[name]["shapes"], old_size, new_size)
    missing = [name for name in order if name not in placed]
    if missing:
        fail(f"pins of unknown use: {' '.join(missing[:5])}")

    old_width, old_height = old_size
    new_width, new_height = new_size
    blocked = []
    for layer, (x0, y0, x1, y1) in obstructions:
        blocked.append((layer, (x0, y0, new_width - (old_width - x1), new_height - (old_height - y1))))

    with open(args.out, "w") as out:
        out.write(f"# generated-by: flow/trial_2col/slice_view.py from {args.lef}\n")
        out.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n')
        out.write("UNITS\n    DATABASE MICRONS 1000 ;\nEND UNITS\n\n")
        out.write(f"MACRO {macro}\n  FOREIGN {macro} 0 0 ;\n  CLASS BLOCK ;\n")
        out.write(f"  SIZE {number(new_width)} BY {number(new_height)} ;\n")
        for name in order:
            pin = pins[name]
            out.write(f"  PIN {name}\n    DIRECTION {pin['direction']} ;\n    USE {pin['use']} ;\n    PORT\n")
            write_shapes(out, placed[name], "      ")
            out.write(f"    END\n  END {name}\n")
        out.write("  OBS\n")
        write_shapes(out, blocked, "    ")
        out.write(f"  END\nEND {macro}\nEND LIBRARY\n")

    print(f"{macro}: {number(old_size[0])} x {number(old_size[1])} um -> "
          f"{number(new_width)} x {number(new_height)} um ({args.rows} rows), "
          f"{len(signals)} signal pins ({', '.join(f'{len(v)} {k}' for k, v in sorted(sides.items()))})")


if __name__ == "__main__":
    main()
