#!/usr/bin/env python3
# ============================================================================
# check_pins.py : refit pins against the base outline
# ============================================================================

import argparse
import re
import sys

from layout_files import DIEAREA, UNITS, LayoutError, open_text
from pending_list import Verdict

PINS = re.compile(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", re.S | re.M)
NAME = re.compile(r"-\s+(\S+)")
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\b")
SUPPLY = re.compile(r"\+\s+SPECIAL\b|\+\s+USE\s+(POWER|GROUND)\b")

# Shape corner (x, y) placed with an orientation
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

EDGES = ("west", "north", "east", "south")


def pin_shapes(record, orient, origin):
    """Absolute shapes of one pin record, as (layer, x0, y0, x1, y1)."""
    turn = ORIENT[orient]
    shapes = []
    for layer, *corners in SHAPE.findall(record):
        x0, y0, x1, y1 = (int(value) for value in corners)
        a = turn(x0, y0)
        b = turn(x1, y1)
        shapes.append((layer,
                       origin[0] + min(a[0], b[0]), origin[1] + min(a[1], b[1]),
                       origin[0] + max(a[0], b[0]), origin[1] + max(a[1], b[1])))
    return sorted(shapes)


def read_pins(path):
    """Die box, units and placed signal pins of a DEF, each pin with its edge."""
    with open_text(path) as handle:
        text = handle.read()
    units = UNITS.search(text)
    die = DIEAREA.search(text)
    section = PINS.search(text)
    if not units or not die:
        raise LayoutError(f"{path} has no UNITS or no rectangular DIEAREA")
    if not section:
        raise LayoutError(f"{path} has no PINS section")
    die = tuple(int(value) for value in die.groups())

    records = [record.strip() for record in section.group(2).split(";") if record.strip()]
    if len(records) != int(section.group(1)):
        raise LayoutError(f"{path} declares {section.group(1)} pins and holds {len(records)}")

    pins = {}
    for record in records:
        name = NAME.match(record)
        if not name:
            raise LayoutError(f"{path}: pin record without a name: {record[:60]}")
        name = name.group(1)
        if SUPPLY.search(record):
            continue
        place = PLACEMENT.search(record)
        if not place:
            raise LayoutError(f"{path}: pin {name} is not placed")
        shapes = pin_shapes(record, place.group(3), (int(place.group(1)), int(place.group(2))))
        if not shapes:
            raise LayoutError(f"{path}: pin {name} has no shape")
        box = (min(s[1] for s in shapes), min(s[2] for s in shapes),
               max(s[3] for s in shapes), max(s[4] for s in shapes))
        pins[name] = {"shapes": shapes, "box": box, "edge": edge_of(box, die, path, name)}
    if not pins:
        raise LayoutError(f"{path} has no placed signal pin")
    return {"units": int(units.group(1)), "die": die, "pins": pins}


def edge_of(box, die, path, name):
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    if box[3] >= die[3]:
        return "north"
    if box[1] <= die[1]:
        return "south"
    raise LayoutError(f"{path}: pin {name} lies on no edge of the die")


def centre(pin):
    box = pin["box"]
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def along(pin):
    """Position along its edge: x on north and south, y on west and east."""
    x, y = centre(pin)
    return x if pin["edge"] in ("north", "south") else y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF of the base outline")
    parser.add_argument("refit", help="DEF of the refit outline")
    parser.add_argument("--key", required=True, help="pending key prefix, e.g. top_refit")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--share", type=float, default=0.0, help="least share of the base height removed")
    arguments = parser.parse_args()
    verdict = Verdict(arguments.key, arguments.pending)

    try:
        base = read_pins(arguments.base)
        refit = read_pins(arguments.refit)
    except (LayoutError, OSError, ValueError) as fault:
        verdict.error(str(fault))
        return verdict.finish("PINS")
    if base["units"] != refit["units"]:
        verdict.error(f"units differ, {base['units']} and {refit['units']} per um")
        return verdict.finish("PINS")
    units = base["units"]

    # Outline: same west and north edges, the south strip removed
    bx0, by0, bx1, by1 = base["die"]
    rx0, ry0, rx1, ry1 = refit["die"]
    strip = (by1 - by0) - (ry1 - ry0)
    print(f"{'':<10}{'width um':>12}{'height um':>12}")
    print(f"{'base':<10}{(bx1 - bx0) / units:>12.3f}{(by1 - by0) / units:>12.3f}")
    print(f"{'refit':<10}{(rx1 - rx0) / units:>12.3f}{(ry1 - ry0) / units:>12.3f}")
    print()
    limit = (1.0 - arguments.share) * (by1 - by0)
    verdict.judge("pins_outline", (bx0, bx1, by0) == (rx0, rx1, ry0) and ry1 - ry0 <= limit,
                  f"refit {(rx1 - rx0) / units:.3f} x {(ry1 - ry0) / units:.3f} um, strip "
                  f"{strip / units:.3f} um, at most {limit / units:.3f} um tall")

    # Same pins in both
    missing = sorted(set(base["pins"]) - set(refit["pins"]))
    added = sorted(set(refit["pins"]) - set(base["pins"]))
    verdict.judge("pins_names", not missing and not added,
                  f"{len(missing)} pins missing from the refit, {len(added)} added "
                  f"{' '.join((missing + added)[:6])}".rstrip())

    # West, north and east pins in the common frame
    misses = []
    counts = {edge: [0, 0] for edge in EDGES}
    for name, pin in sorted(base["pins"].items()):
        counts[pin["edge"]][0] += 1
        if name not in refit["pins"] or pin["edge"] == "south":
            continue
        kept = refit["pins"][name]
        moved = [(layer, x0, y0 + strip, x1, y1 + strip) for layer, x0, y0, x1, y1 in kept["shapes"]]
        if moved == pin["shapes"] and kept["edge"] == pin["edge"]:
            counts[pin["edge"]][1] += 1
        else:
            misses.append((name, pin, kept))

    # South pins in the same order
    order = {}
    for label, design in (("base", base), ("refit", refit)):
        south = [(along(pin), name) for name, pin in design["pins"].items() if pin["edge"] == "south"]
        order[label] = [name for _, name in sorted(south)]
    common = set(order["base"]) & set(order["refit"])
    base_order = [name for name in order["base"] if name in common]
    refit_order = [name for name in order["refit"] if name in common]
    counts["south"][1] = sum(1 for first, second in zip(base_order, refit_order) if first == second)
    swapped = [(first, second) for first, second in zip(base_order, refit_order) if first != second]

    # Removed strip
    in_strip = sorted(name for name, pin in base["pins"].items()
                      if pin["edge"] in ("west", "east") and pin["box"][1] < by0 + strip)

    print(f"{'edge':<8}{'pins':>8}{'kept':>8}  rule")
    rules = {"west": "same shapes, y moved by the strip", "north": "same shapes, y moved by the strip",
             "east": "same shapes, y moved by the strip", "south": "same order along the edge"}
    for edge in EDGES:
        print(f"{edge:<8}{counts[edge][0]:>8}{counts[edge][1]:>8}  {rules[edge]}")
    print()

    if misses:
        print(f"{'pin':<28}{'edge':<7}{'base x, y um':>22}{'refit x, y + strip um':>26}")
        for name, pin, kept in misses:
            bx, by = centre(pin)
            kx, ky = centre(kept)
            print(f"{name:<28}{pin['edge']:<7}{bx / units:>11.3f}{by / units:>11.3f}"
                  f"{kx / units:>13.3f}{(ky + strip) / units:>13.3f}")
        print()
    for first, second in swapped[:10]:
        print(f"south order: base has {first} where the refit has {second}")

    for edge in ("west", "north", "east"):
        missed = [name for name, pin, _ in misses if pin["edge"] == edge]
        verdict.judge(f"pins_{edge}", not missed,
                      f"{len(missed)} of {counts[edge][0]} pins moved {' '.join(missed[:4])}".rstrip())
    verdict.judge("pins_south_order", not swapped and len(base_order) == len(order["base"]),
                  f"{len(swapped)} of {len(order['base'])} south pins out of order")
    verdict.judge("pins_strip", not in_strip,
                  f"{len(in_strip)} west or east pins in the removed strip {' '.join(in_strip[:4])}".rstrip())
    return verdict.finish("PINS")


if __name__ == "__main__":
    sys.exit(main())
