#!/usr/bin/env python3
# ============================================================================
# check_throughput.py : checks per second of the sustained workload
# ============================================================================

import argparse
import sys

from pending_list import Verdict
from report_figures import ReportError, figure, item_status, read_report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a run that includes the bench")
    parser.add_argument("--run", default="test=workload", help="bench run that prints the figure")
    parser.add_argument("--figure", default="bench_checks_per_cycle")
    parser.add_argument("--clock-ghz", type=float, default=1.4)
    parser.add_argument("--min-gchecks", type=float, default=11.2)
    parser.add_argument("--key", required=True, help="pending key prefix, e.g. top_bench")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    verdict = Verdict(arguments.key, arguments.pending)

    try:
        report = read_report(arguments.report)
        status = item_status(report, "bench", f"run/{arguments.run}")
        per_cycle = figure(report, arguments.figure, "bench")
    except ReportError as fault:
        verdict.error(str(fault))
        return verdict.finish("THROUGHPUT")

    # A rate from a failing run proves nothing
    if status != "pass":
        verdict.error(f"bench run {arguments.run} is '{status}' in {arguments.report}")
        return verdict.finish("THROUGHPUT")

    rate = per_cycle * arguments.clock_ghz
    print(f"{'checks per cycle':<20}{per_cycle:>10.3f}")
    print(f"{'clock':<20}{arguments.clock_ghz:>10.3f} GHz")
    verdict.judge("throughput", rate >= arguments.min_gchecks - 1e-9,
                  f"{rate:.2f} G checks/s, at least {arguments.min_gchecks:g}")
    return verdict.finish("THROUGHPUT")


if __name__ == "__main__":
    sys.exit(main())
