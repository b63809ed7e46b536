#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : share of SLVT cells in a netlist or DEF
# ============================================================================

import argparse
import sys

from layout_files import LayoutError, STANDARD_CELL, is_physical, read_def, read_lef, read_netlist
from pending_list import Verdict


def cell_counts(arguments):
    name = arguments.design.removesuffix(".gz")
    if name.endswith(".def"):
        lef = read_lef(arguments.lef)[0] if arguments.lef else {}
        counts = {}
        for component in read_def(arguments.design)["components"].values():
            master = component["master"]
            counts[master] = counts.get(master, 0) + 1
        return counts, lef
    if name.endswith(".v"):
        return read_netlist(arguments.design, arguments.top)[1], {}
    raise LayoutError(f"{arguments.design} is neither a DEF nor a Verilog netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="final netlist (.v) or DEF of one level")
    parser.add_argument("--key", required=True, help="pending key prefix, e.g. slice_final")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--max-percent", type=float, default=28.0)
    parser.add_argument("--top", help="top module of a netlist with several")
    parser.add_argument("--lef", action="append", default=[], help="cell classes for a DEF")
    arguments = parser.parse_args()
    verdict = Verdict(arguments.key, arguments.pending)

    try:
        counts, lef = cell_counts(arguments)
    except (LayoutError, OSError, ValueError) as fault:
        verdict.error(str(fault))
        return verdict.finish("SLVT")

    # Logic cells by threshold voltage
    by_flavour = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    other = 0
    for master, count in counts.items():
        match = STANDARD_CELL.fullmatch(master)
        if not match:
            other += count
        elif is_physical(master, lef.get(master)):
            physical += count
        else:
            by_flavour[match.group(1)] += count
    cells = sum(by_flavour.values())
    slvt = by_flavour["SL"]

    print(f"{'RVT cells':<22}{by_flavour['R']:>10}")
    print(f"{'LVT cells':<22}{by_flavour['L']:>10}")
    print(f"{'SLVT cells':<22}{by_flavour['SL']:>10}")
    print(f"{'not counted, physical':<22}{physical:>10}")
    print(f"{'not counted, macros':<22}{other:>10}")

    if cells == 0:
        verdict.error(f"no standard cells found in {arguments.design}")
        return verdict.finish("SLVT")
    share = 100.0 * slvt / cells
    verdict.judge("slvt", share <= arguments.max_percent,
                  f"{share:.1f}% of {cells} cells, limit {arguments.max_percent:g}%")
    return verdict.finish("SLVT")


if __name__ == "__main__":
    sys.exit(main())
