#!/usr/bin/env python3
# ============================================================================
# check_block_idle.py : idle power of top and slices together
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

from pending_list import Verdict

INPUTS = ("top_netlist", "slice_netlist", "top_spef", "slice_spef", "sdc")
SLICES = tuple(f"u_slice{index}" for index in range(8))
LEVELS = ("top", *SLICES, "slices", "block", "srams")
COLUMNS = ("cells", "internal", "switching", "leakage", "total")


class ReportError(Exception):
    pass


def number(text, path, what):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{what} in {path} is not a number: {text!r}") from None
    if not math.isfinite(value):
        raise ReportError(f"{what} in {path} is not finite: {text!r}")
    return value


def read_report(path, test):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "Block power of mfw_top":
        raise ReportError(f"{path} is no block power report")

    fields = {}
    levels = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) == 2 or (len(words) == 3 and words[0] == "window_ns"):
            fields[words[0]] = words[1:]
        elif len(words) == 1 + len(COLUMNS) and words[0] in LEVELS:
            levels[words[0]] = {column: number(text, path, f"{column} of {words[0]}")
                                for column, text in zip(COLUMNS, words[1:])}

    # Run and annotation
    if fields.get("test") != [test]:
        raise ReportError(f"{path} is of the run {fields.get('test')}, expected {test}")
    if len(fields.get("window_ns", [])) != 2:
        raise ReportError(f"no window_ns in {path}")
    start, end = (number(text, path, "window_ns") for text in fields["window_ns"])
    if end <= start:
        raise ReportError(f"the window in {path} ends at {end:g} ns, before its start at {start:g} ns")
    for name in ("annotated_pins", "unannotated_pins"):
        if name not in fields:
            raise ReportError(f"no {name} in {path}")
    if number(fields["annotated_pins"][0], path, "annotated_pins") <= 0:
        raise ReportError(f"no pin in {path} has activity from the simulation")
    unannotated = number(fields["unannotated_pins"][0], path, "unannotated_pins")
    if unannotated != 0:
        raise ReportError(f"{unannotated:.0f} pins in {path} have no activity from the simulation")

    # Inputs
    inputs = {}
    for name in INPUTS:
        value = fields.get(name, [""])[0]
        if not re.fullmatch(r"[0-9a-f]{64}", value):
            raise ReportError(f"no SHA-256 of {name} in {path}")
        inputs[name] = value

    # Levels
    missing = [level for level in LEVELS if level not in levels]
    if missing:
        raise ReportError(f"no power of {', '.join(missing)} in {path}")
    for column in COLUMNS:
        slices = sum(levels[level][column] for level in SLICES)
        block = levels["top"][column] + levels["slices"][column]
        if not math.isclose(slices, levels["slices"][column], rel_tol=1e-3, abs_tol=1e-3):
            raise ReportError(f"the slices' {column} in {path} is not the sum of the eight copies")
        if not math.isclose(block, levels["block"][column], rel_tol=1e-3, abs_tol=1e-3):
            raise ReportError(f"the block's {column} in {path} is not the top's and the slices' together")
    return {"path": str(path), "window": (start, end), "inputs": inputs, "levels": levels}


def share(idle, workload):
    return 100.0 * idle / workload if workload > 0.0 else math.inf


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("idle", help="block power report of the idle run")
    parser.add_argument("workload", help="block power report of the sustained workload")
    parser.add_argument("--max-percent", type=float, default=15.0)
    parser.add_argument("--key", required=True, help="pending key prefix, e.g. block_final")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    verdict = Verdict(arguments.key, arguments.pending)

    try:
        idle = read_report(arguments.idle, "idle")
        workload = read_report(arguments.workload, "workload")
    except ReportError as fault:
        verdict.error(str(fault))
        return verdict.finish("BLOCK IDLE POWER")

    # Both runs must rest on the same netlists and parasitics
    differing = [name for name in INPUTS if idle["inputs"][name] != workload["inputs"][name]]
    if differing:
        verdict.error(f"the two reports rest on different inputs: {', '.join(differing)}")
        return verdict.finish("BLOCK IDLE POWER")
    for level in ("top", "slices", "block"):
        if workload["levels"][level]["total"] <= 0.0:
            verdict.error(f"standard-cell power of {level} under load is "
                          f"{workload['levels'][level]['total']:.3f} mW in {workload['path']}")
    if verdict.failed:
        return verdict.finish("BLOCK IDLE POWER")

    rows = (("top's own cells", "top"), ("slices' cells", "slices"), ("block", "block"), ("SRAMs, apart", "srams"))
    print(f"{'power, mW':<26}{'idle':>10}{'workload':>10}{'share':>9}")
    for title, level in rows:
        idle_power = idle["levels"][level]["total"]
        load_power = workload["levels"][level]["total"]
        print(f"{title:<26}{idle_power:>10.3f}{load_power:>10.3f}{share(idle_power, load_power):>8.1f}%")

    block_share = share(idle["levels"]["block"]["total"], workload["levels"]["block"]["total"])
    verdict.judge("idle_power", block_share <= arguments.max_percent,
                  f"{block_share:.1f}% of full load for top and slices, limit {arguments.max_percent:g}%")
    return verdict.finish("BLOCK IDLE POWER")


if __name__ == "__main__":
    sys.exit(main())
