#!/usr/bin/env python3
"""Compare the GDS files of make gds-repro and write the record.

The folder holds first.raw.gds and second.raw.gds, one DEF streamed twice,
changed.raw.gds, the same DEF with one component moved, and the three with
fixed dates (first.gds, second.gds, changed.gds, by gds_dates.py). The same
DEF must give the same file byte for byte once dated, and the changed DEF
must give another: the comparison of first.gds with changed.gds is the one
that fails. Any other outcome, or a missing file, exits 1.
"""

import hashlib
import sys
from pathlib import Path


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def first_difference(a, b):
    left, right = a.read_bytes(), b.read_bytes()
    for index, (x, y) in enumerate(zip(left, right)):
        if x != y:
            return index
    return None if len(left) == len(right) else min(len(left), len(right))


def compare(folder, left, right):
    a, b = folder / left, folder / right
    at = first_difference(a, b)
    verdict = "same, byte for byte" if at is None else f"differ from byte {at}"
    return at is None, f"{left} against {right}: {verdict}"


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 1:
        print("usage: gds_repro.py FOLDER", file=sys.stderr)
        return 2
    folder = Path(argv[0])
    names = ["first.raw.gds", "second.raw.gds", "changed.raw.gds", "first.gds", "second.gds", "changed.gds"]
    missing = [name for name in names if not (folder / name).is_file()]
    if missing:
        print(f"gds_repro: missing {', '.join(missing)} in {folder}", file=sys.stderr)
        return 1
    lines = ["GDS reproducibility (make gds-repro)", ""]
    for name in names:
        path = folder / name
        lines.append(f"{name:16s} {path.stat().st_size:10d} bytes  sha256 {digest(path)}")
    lines.append("")
    raw_same, raw_line = compare(folder, "first.raw.gds", "second.raw.gds")
    same, same_line = compare(folder, "first.gds", "second.gds")
    changed_same, changed_line = compare(folder, "first.gds", "changed.gds")
    lines.append("As streamed:  " + raw_line)
    lines.append("Dates fixed:  " + same_line + ("  PASS" if same else "  FAIL"))
    lines.append("Changed DEF:  " + changed_line + ("  FAIL, as it should" if not changed_same else "  PASS, which it should not"))
    ok = same and not changed_same
    lines.append("")
    lines.append("gds-repro: " + ("as expected" if ok else "NOT as expected"))
    print("\n".join(lines))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
