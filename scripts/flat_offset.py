#!/usr/bin/env python3
"""Read the flat clock offset of a top from a flat timing report.

flow/flat_timing.tcl lists, under "Clock latency", the mean clock arrival
of each level's registers, midway between early and late, and of all of
them. The SDC counts every port budget from the mean arrival of the
registers that it times: alone, the top's own; flat, all of them. This
script prints the top's mean less the flat mean for one clock (clk), in ps
with one decimal: positive where the flat mean comes first, so that flat
timing gives the top's outputs that much less setup time and its inputs
that much less hold. The ECO's port rounds read it (ECO_FLAT_OFFSET).

A report without both rows, with a row that does not parse, or that was
not timed on parasitics, is an error (exit 1).
"""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$")


class ReportError(Exception):
    pass


def read_offset(text, clock="clk"):
    lines = text.splitlines()
    parasitics = [line.split()[-1] for line in lines if line.startswith("parasitics")]
    if parasitics != ["spef"]:
        raise ReportError("the report was not timed on parasitics (no 'parasitics spef' line)")
    try:
        start = lines.index("Clock latency")
    except ValueError:
        raise ReportError("no 'Clock latency' section") from None
    header = lines[start + 1].split() if start + 1 < len(lines) else []
    if header != ["clock", "level", "sinks", "least", "mean", "most", "skew"]:
        raise ReportError("the 'Clock latency' section has no header of the expected columns")
    means = {}
    for line in lines[start + 2:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            raise ReportError(f"unparsed line in 'Clock latency': {line!r}")
        if match.group(1) == clock:
            means[match.group(2)] = float(match.group(5))
    for level in ("top", "all"):
        if level not in means:
            raise ReportError(f"no '{clock} {level}' row in 'Clock latency'")
    return means["top"] - means["all"]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="flat timing report (flow/flat_timing.tcl)")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args(argv)
    try:
        with open(args.report) as handle:
            offset = read_offset(handle.read(), args.clock)
    except (ReportError, OSError) as error:
        print(f"flat_offset: {args.report}: {error}", file=sys.stderr)
        return 1
    print(f"{offset:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
