#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state reset run judged against the netlist's outputs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_netlist  # noqa: E402

JUDGED = re.compile(r"^XCHECK judged (\S+) unknown (\d+) first (-?\d+) high (\d+)$")
WINDOW = re.compile(r"^XCHECK reset released after cycle (\d+), judged from cycle (\d+) to (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    # One-bit outputs of the netlist
    try:
        modules = read_netlist(arguments.netlist)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1
    if arguments.top not in modules:
        print(f"FAIL no module {arguments.top} in {arguments.netlist}")
        return 1
    module = modules[arguments.top]
    controls = {port for port in module.outputs() if port not in module.ranges}

    log = Path(arguments.log)
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    judged = {}
    window = None
    for line in lines:
        match = JUDGED.match(line.strip())
        if match:
            judged[match.group(1)] = [int(value) for value in match.groups()[1:]]
        match = WINDOW.match(line.strip())
        if match:
            window = [int(value) for value in match.groups()]

    # Verdict
    failed = False
    if window is None:
        print(f"FAIL no reset window in {log}")
        failed = True
    for name in sorted(controls - set(judged)):
        print(f"FAIL output {name} was not judged")
        failed = True
    for name in sorted(set(judged) - controls):
        print(f"FAIL judged output {name} is not a one-bit output of {arguments.top}")
        failed = True
    for name, (unknown, first, _) in sorted(judged.items()):
        if unknown:
            print(f"FAIL {name} unknown in {unknown} cycles, first in cycle {first}")
            failed = True
    verdicts = [line.strip() for line in lines if line.strip() in ("XCHECK PASS", "XCHECK FAIL")]
    if verdicts != ["XCHECK PASS"]:
        print(f"FAIL the simulation did not end with XCHECK PASS ({log})")
        failed = True

    if not failed:
        print(f"{arguments.top}: {len(controls)} one-bit outputs known from cycle {window[1]} "
              f"to {window[2]}, reset released after cycle {window[0]}")
    print("XCHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
