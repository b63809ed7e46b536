#!/usr/bin/env python3
# ============================================================================
# check_channels.py : channels between the placed slices of the top
# ============================================================================

import argparse
import sys

from layout_files import LayoutError, footprint, overlap_area, read_def, read_lef
from pending_list import Verdict


def slice_boxes(def_path, lef_paths, master, count):
    lef = read_lef(lef_paths)[0]
    if master not in lef:
        raise LayoutError(f"{master} is in no LEF given")
    design = read_def(def_path)
    units = design["units"]
    boxes = {}
    for instance, component in design["components"].items():
        if component["master"] == master:
            boxes[instance] = tuple(value / units for value in footprint(component, lef[master], units))
    if len(boxes) != count:
        raise LayoutError(f"{def_path} places {len(boxes)} instances of {master}, expected {count}")
    die = design["die"]
    return boxes, (die[3] - die[1]) / units


def overlaps(boxes):
    names = sorted(boxes)
    return [f"{first}/{second}" for index, first in enumerate(names) for second in names[index + 1:]
            if overlap_area(boxes[first], boxes[second]) > 0]


def channels(boxes):
    """Gap from each slice to its nearest neighbor to the north and to the east."""
    found = {}
    for name, box in boxes.items():
        north = [(other[1] - box[3], other_name) for other_name, other in boxes.items()
                 if other[1] >= box[3] and other[0] < box[2] and other[2] > box[0]]
        east = [(other[0] - box[2], other_name) for other_name, other in boxes.items()
                if other[0] >= box[2] and other[1] < box[3] and other[3] > box[1]]
        for gap, other_name in (min(north, default=(None, None)), min(east, default=(None, None))):
            if other_name is not None:
                found[f"{name}/{other_name}"] = gap
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="def", help="placed or routed top DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the slice abstract")
    parser.add_argument("--master", default="mfw_slice")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--max-width-um", type=float, default=12.0)
    parser.add_argument("--base-def", help="base outline's top DEF, to judge this one as the refit")
    parser.add_argument("--base-lef", action="append", help="slice abstract of the base outline")
    parser.add_argument("--channel-ratio", type=float, default=0.94)
    parser.add_argument("--height-ratio", type=float, default=0.9375)
    parser.add_argument("--strip-fraction", type=float, default=0.06)
    parser.add_argument("--key", required=True, help="pending key prefix, e.g. top_refit")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    verdict = Verdict(arguments.key, arguments.pending)

    try:
        boxes, die_height = slice_boxes(arguments.def_path, arguments.lef, arguments.master, arguments.count)
        base = None
        if arguments.base_def:
            base = slice_boxes(arguments.base_def, arguments.base_lef or arguments.lef,
                               arguments.master, arguments.count)
    except (LayoutError, OSError, ValueError) as fault:
        verdict.error(str(fault))
        return verdict.finish("CHANNELS")

    # Channel widths
    overlapping = overlaps(boxes)
    if overlapping:
        verdict.error(f"slices overlap: {', '.join(overlapping)}")
        return verdict.finish("CHANNELS")
    widths = channels(boxes)
    if not widths:
        verdict.error(f"no two instances of {arguments.master} face each other")
        return verdict.finish("CHANNELS")
    base_widths = channels(base[0]) if base else {}
    print(f"{'channel':<24}{'width um':>10}" + (f"{'base um':>10}{'ratio':>8}" if base else ""))
    for name, width in sorted(widths.items()):
        line = f"{name:<24}{width:>10.3f}"
        if name in base_widths:
            ratio = width / base_widths[name] if base_widths[name] > 0 else float("nan")
            line += f"{base_widths[name]:>10.3f}{ratio:>8.3f}"
        print(line)
    widest = max(widths.values())
    narrowest = min(widths.values())
    verdict.judge("channels", widest <= arguments.max_width_um,
                  f"{narrowest:.3f} to {widest:.3f} um, limit {arguments.max_width_um:g} um")
    if not base:
        return verdict.finish("CHANNELS")

    # Refit against the base outline
    if set(widths) != set(base_widths):
        verdict.error("the refit's channels lie between other slices than the base outline's")
        return verdict.finish("CHANNELS")
    over = [name for name, width in widths.items()
            if width > arguments.channel_ratio * base_widths[name] + 1e-6]
    verdict.judge("channel_ratio", not over,
                  f"{len(over)} channels above {arguments.channel_ratio:g} of their base width")

    base_boxes, base_die_height = base
    ratio = min((boxes[name][3] - boxes[name][1]) / (base_boxes[name][3] - base_boxes[name][1])
                for name in boxes)
    verdict.judge("slice_height", ratio >= arguments.height_ratio,
                  f"{ratio:.4f} of the base slice height, at least {arguments.height_ratio:g}")
    strip = 1.0 - die_height / base_die_height
    verdict.judge("strip", strip >= arguments.strip_fraction - 1e-6,
                  f"die {die_height:.3f} um against {base_die_height:.3f} um, "
                  f"a strip of {100 * strip:.2f}% against {100 * arguments.strip_fraction:g}%")
    return verdict.finish("CHANNELS")


if __name__ == "__main__":
    sys.exit(main())
