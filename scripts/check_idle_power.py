#!/usr/bin/env python3
# ============================================================================
# check_idle_power.py : idle standard-cell power against full load
# ============================================================================

import argparse
import sys

from pending_list import Verdict
from report_figures import ReportError, check_status, figure, read_report


def cell_power(report):
    status = check_status(report, "power")
    if status != "pass":
        raise ReportError(f"the power check is '{status}' in {report['path']}")
    total = figure(report, "power_mw", "power")
    macros = figure(report, "macro_power_mw", "power")

    # Standard-cell power is all but macros and pads. A block without pads may report no pad figure.
    try:
        pads = figure(report, "pad_power_mw", "power")
    except ReportError:
        pads = 0.0
    return total, total - macros - pads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("idle", help="report.json of the power check on the idle run")
    parser.add_argument("workload", help="report.json of the power check on the sustained workload")
    parser.add_argument("--max-percent", type=float, default=15.0)
    parser.add_argument("--key", required=True, help="pending key prefix, e.g. slice_final")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    verdict = Verdict(arguments.key, arguments.pending)

    try:
        idle = read_report(arguments.idle)
        workload = read_report(arguments.workload)
        idle_total, idle_cells = cell_power(idle)
        load_total, load_cells = cell_power(workload)
    except ReportError as fault:
        verdict.error(str(fault))
        return verdict.finish("IDLE POWER")

    # Both runs must judge the same database
    differing = sorted(name for name in set(idle.get("inputs", {})) & set(workload.get("inputs", {}))
                       if idle["inputs"][name] != workload["inputs"][name])
    if not idle.get("inputs") or differing:
        verdict.error(f"the two reports rest on different inputs: {', '.join(differing) or 'none listed'}")
        return verdict.finish("IDLE POWER")
    if load_cells <= 0.0:
        verdict.error(f"standard-cell power under load is {load_cells:.3f} mW")
        return verdict.finish("IDLE POWER")

    print(f"{'':<24}{'idle':>10}{'workload':>10}")
    print(f"{'power, mW':<24}{idle_total:>10.3f}{load_total:>10.3f}")
    print(f"{'standard cells, mW':<24}{idle_cells:>10.3f}{load_cells:>10.3f}")
    share = 100.0 * idle_cells / load_cells
    verdict.judge("idle_power", share <= arguments.max_percent,
                  f"{share:.1f}% of full load, limit {arguments.max_percent:g}%")
    return verdict.finish("IDLE POWER")


if __name__ == "__main__":
    sys.exit(main())
