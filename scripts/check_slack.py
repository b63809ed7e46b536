#!/usr/bin/env python3
# ============================================================================
# check_slack.py : flow timing summary against the pending list
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

FIGURES = {
    "setup": r"worst setup slack\s+(-?[\d.]+)\s+ps",
    "hold": r"worst hold slack\s+(-?[\d.]+)\s+ps",
}


def pending_keys(path):
    keys = set()
    if not Path(path).exists():
        return keys
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--key", required=True, help="pending key prefix, e.g. slice_place")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    text = Path(arguments.summary).read_text()
    listed = pending_keys(arguments.pending)
    failed = False
    for name, pattern in FIGURES.items():
        match = re.search(pattern, text)
        if not match:
            print(f"FAIL no {name} figure in {arguments.summary}")
            failed = True
            continue
        slack = float(match.group(1))
        key = f"{arguments.key}_{name}"
        if slack >= 0.0:
            print(f"pass {key} {slack:+.1f} ps")
        elif key in listed:
            print(f"open {key} {slack:+.1f} ps (listed in {arguments.pending})")
        else:
            print(f"FAIL {key} {slack:+.1f} ps, not listed in {arguments.pending}")
            failed = True
    print("SLACK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
