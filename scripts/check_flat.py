#!/usr/bin/env python3
# ============================================================================
# check_flat.py : flat timing reports against the specification's targets
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# Clock targets, judged at the slow corner
SKEW_LIMIT = 120.0
INSERTION_LIMITS = {"clk": 650.0, "axi_clk": 765.0}
CLOCK_TRANSITION_LIMIT = 75.0
CLOCK_TREE_MODE = "func"
CLOCK_CORNER = "slow"

FIELDS = {
    "mode": str,
    "corner": str,
    "parasitics": str,
    "slice copies": int,
    "endpoints": int,
    "worst setup slack": float,
    "total negative setup slack": float,
    "setup paths": int,
    "worst hold slack": float,
    "total negative hold slack": float,
    "hold paths": int,
    "worst clock transition": float,
    "worst clock transition pin": str,
}

SECTIONS = ("Levels", "Clock latency", "Worst setup paths", "Worst hold paths")

FIELD_LINE = re.compile(r"^([a-z][a-z ]*[a-z])\s+(\S+)(?:\s+ps)?$")
LEVEL_LINE = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)$")
LATENCY_LINE = re.compile(r"^(\S+)\s+(\S+)\s+(\d+)" + r"\s+(-?[\d.]+)" * 4 + r"$")
PATH_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(\S+) -> (\S+)$")


class ReportError(Exception):
    pass


def pending_keys(path):
    keys = set()
    if not Path(path).exists():
        return keys
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def number(kind, text, where):
    try:
        return kind(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


# ----------------------------------------------------------------------------
# Report reader
# ----------------------------------------------------------------------------

def read_report(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "Flat timing of mfw_top":
        raise ReportError(f"{path}: no title line")

    fields = {}
    sections = {}
    current = None
    for index, line in enumerate(lines[1:], start=2):
        where = f"{path}:{index}"
        if not line.strip():
            continue
        if line in SECTIONS:
            current = line
            sections[current] = []
            continue
        if current is None:
            match = FIELD_LINE.match(line)
            if not match or match.group(1) not in FIELDS:
                raise ReportError(f"{where}: unparsable line '{line}'")
            name = match.group(1)
            fields[name] = number(FIELDS[name], match.group(2), where)
            continue
        if current == "Levels":
            if line.split()[0] == "level":
                continue
            match = LEVEL_LINE.match(line)
            if not match:
                raise ReportError(f"{where}: unparsable line '{line}'")
            level, registers, memories, unclocked, unannotated = match.groups()
            sections[current].append({
                "level": level, "registers": int(registers), "memories": int(memories),
                "unclocked": int(unclocked), "unannotated": int(unannotated)})
        elif current == "Clock latency":
            if line.split()[0] == "clock":
                continue
            match = LATENCY_LINE.match(line)
            if not match:
                raise ReportError(f"{where}: unparsable line '{line}'")
            clock, level, sinks, least, mean, most, skew = match.groups()
            sections[current].append({
                "clock": clock, "level": level, "sinks": int(sinks), "least": float(least),
                "mean": float(mean), "most": float(most), "skew": float(skew)})
        else:
            match = PATH_LINE.match(line)
            if not match:
                raise ReportError(f"{where}: unparsable line '{line}'")
            sections[current].append(float(match.group(1)))

    for name in FIELDS:
        if name not in fields:
            raise ReportError(f"{path}: no '{name}' line")
    for name in SECTIONS:
        if name not in sections:
            raise ReportError(f"{path}: no '{name}' section")
    return fields, sections


# ----------------------------------------------------------------------------
# Checks of one report
# ----------------------------------------------------------------------------
# Faults of the report itself come back as errors. Figures that miss a
# target come back as (key, text) pairs, which the pending list may hold.

def check_report(path, mode, corner, copies, trial):
    fields, sections = read_report(path)
    errors = []
    misses = []

    if fields["mode"] != mode or fields["corner"] != corner:
        errors.append(f"{path} holds {fields['mode']}/{fields['corner']}, expected {mode}/{corner}")
    if fields["parasitics"] not in ("spef", "none"):
        errors.append(f"{path}: unknown parasitics '{fields['parasitics']}'")
    elif fields["parasitics"] == "none" and not trial:
        errors.append(f"{path} was timed without parasitics")

    # Setup and hold paths
    for check in ("setup", "hold"):
        listed = sections[f"Worst {check} paths"]
        if fields[f"{check} paths"] == 0 or not listed:
            errors.append(f"{path} has no {check} paths")
        elif len(listed) != fields[f"{check} paths"]:
            errors.append(f"{path} lists {len(listed)} {check} paths of {fields[f'{check} paths']}")

    # Slice copies
    levels = {row["level"]: row for row in sections["Levels"]}
    if fields["slice copies"] != len(copies):
        errors.append(f"{path} links {fields['slice copies']} slice copies, expected {len(copies)}")
    for copy in copies:
        if copy not in levels:
            errors.append(f"{path}: slice copy {copy} is missing")
    if "top" not in levels:
        errors.append(f"{path}: the top level is missing")
    found = [levels[copy] for copy in copies if copy in levels]
    for row in found:
        if row["registers"] == 0 or row["memories"] == 0:
            errors.append(f"{path}: {row['level']} has {row['registers']} registers "
                          f"and {row['memories']} memories")
        if (row["registers"], row["memories"]) != (found[0]["registers"], found[0]["memories"]):
            errors.append(f"{path}: {row['level']} differs from {found[0]['level']}")
    for row in levels.values():
        if row["unclocked"]:
            errors.append(f"{path}: {row['unclocked']} clock pins of {row['level']} see no clock")
        if row["unannotated"] and fields["parasitics"] == "spef":
            errors.append(f"{path}: {row['unannotated']} loaded nets of {row['level']} have no parasitics")

    latency = {(row["clock"], row["level"]): row for row in sections["Clock latency"]}
    for copy in copies:
        if ("clk", copy) not in latency:
            errors.append(f"{path}: no clk latency for slice copy {copy}")

    # Slack
    for check in ("setup", "hold"):
        slack = fields[f"worst {check} slack"]
        total = fields[f"total negative {check} slack"]
        if slack < 0.0:
            misses.append((f"{mode}_{corner}_{check}", f"{slack:+.1f} ps, total {total:.1f} ps"))

    # Clock tree
    if corner == CLOCK_CORNER:
        transition = fields["worst clock transition"]
        if transition > CLOCK_TRANSITION_LIMIT:
            misses.append((f"{mode}_{corner}_clock_transition",
                           f"{transition:.1f} ps at {fields['worst clock transition pin']}, "
                           f"limit {CLOCK_TRANSITION_LIMIT:.0f} ps"))
    if mode == CLOCK_TREE_MODE and corner == CLOCK_CORNER:
        for clock, limit in INSERTION_LIMITS.items():
            row = latency.get((clock, "all"))
            if row is None:
                errors.append(f"{path}: no latency across the hierarchy for {clock}")
                continue
            if row["most"] > limit:
                misses.append((f"{mode}_{corner}_insertion_{clock}",
                               f"{row['most']:.1f} ps, limit {limit:.0f} ps"))
            if row["skew"] > SKEW_LIMIT:
                misses.append((f"{mode}_{corner}_skew_{clock}",
                               f"{row['skew']:.1f} ps, limit {SKEW_LIMIT:.0f} ps"))
    return errors, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="folder of MODE_CORNER.txt reports")
    parser.add_argument("--key", default="flat", help="pending key prefix")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--slices", type=int, default=8, help="slice copies u_slice0 and on")
    parser.add_argument("--trial", action="store_true", help="accept reports timed without parasitics")
    arguments = parser.parse_args()
    if not arguments.key or ":" in arguments.key:
        parser.error("the key prefix must be a word without a colon")

    copies = [f"u_slice{index}" for index in range(arguments.slices)]
    listed = pending_keys(arguments.pending)
    failed = False
    for mode in MODES:
        for corner in CORNERS:
            path = Path(arguments.reports) / f"{mode}_{corner}.txt"
            if not path.is_file():
                print(f"FAIL no report {path}")
                failed = True
                continue
            try:
                errors, misses = check_report(path, mode, corner, copies, arguments.trial)
            except ReportError as error:
                print(f"FAIL {error}")
                failed = True
                continue
            for error in errors:
                print(f"FAIL {error}")
                failed = True
            for name, text in misses:
                key = f"{arguments.key}_{name}"
                if key in listed:
                    print(f"open {key} {text} (listed in {arguments.pending})")
                else:
                    print(f"FAIL {key} {text}, not listed in {arguments.pending}")
                    failed = True
            if not errors and not misses:
                print(f"pass {mode}/{corner}")
    print("FLAT TIMING " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
