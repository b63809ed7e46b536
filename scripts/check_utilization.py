#!/usr/bin/env python3
# ============================================================================
# check_utilization.py : utilization of a partition or of the top
# ============================================================================

import argparse
import sys

from layout_files import LayoutError, footprint, is_physical, overlap_area, read_def, read_lef, row_boxes
from pending_list import Verdict


def areas(design, lef, sites, basis):
    units = design["units"]
    cell_area = 0.0
    blocks = []
    unknown = set()
    for component in design["components"].values():
        macro = lef.get(component["master"])
        if macro is None:
            unknown.add(component["master"])
        elif macro["class"].startswith("BLOCK"):
            blocks.append(footprint(component, macro, units))
        elif not is_physical(component["master"], macro):
            cell_area += macro["width"] * macro["height"]
    if unknown:
        raise LayoutError(f"masters in no LEF: {', '.join(sorted(unknown)[:5])}")
    rows = row_boxes(design, sites)
    if not rows:
        raise LayoutError("the DEF has no rows")
    block_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in blocks) / units ** 2

    # Partition: cells and macros over the box of its rows and macros
    if basis == "core":
        boxes = rows + blocks
        core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))
        area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
        return cell_area, block_area, area, 100.0 * (cell_area + block_area) / area

    # Top: its own cells over its rows, less any part that a block covers
    area = 0
    for row in rows:
        area += (row[2] - row[0]) * (row[3] - row[1])
        area -= sum(overlap_area(row, block) for block in blocks)
    area /= units ** 2
    if area <= 0:
        raise LayoutError("the blocks cover every row")
    return cell_area, block_area, area, 100.0 * cell_area / area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="def")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and block LEFs")
    parser.add_argument("--basis", choices=["core", "own"], required=True,
                        help="core: cells and macros over the core; own: the top's cells over its rows")
    parser.add_argument("--min-percent", type=float, default=0.0)
    parser.add_argument("--max-percent", type=float, required=True)
    parser.add_argument("--key", required=True, help="pending key prefix, e.g. slice_floorplan")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    verdict = Verdict(arguments.key, arguments.pending)

    try:
        lef, sites = read_lef(arguments.lef)
        design = read_def(arguments.def_path)
        cell_area, block_area, area, utilization = areas(design, lef, sites, arguments.basis)
    except (LayoutError, OSError, ValueError) as fault:
        verdict.error(str(fault))
        return verdict.finish("UTILIZATION")

    label = "core area" if arguments.basis == "core" else "own row area"
    print(f"{'standard cell area':<20}{cell_area:>12.1f} um2")
    print(f"{'macro area':<20}{block_area:>12.1f} um2")
    print(f"{label:<20}{area:>12.1f} um2")
    verdict.judge("utilization", arguments.min_percent <= utilization <= arguments.max_percent,
                  f"{utilization:.1f}%, bounds {arguments.min_percent:g} to {arguments.max_percent:g}%")
    return verdict.finish("UTILIZATION")


if __name__ == "__main__":
    sys.exit(main())
