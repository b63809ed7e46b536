#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan rules
# ============================================================================

import argparse
import gzip
import re
import sys
import tomllib
from pathlib import Path


# ----------------------------------------------------------------------------
# LEF sizes and classes
# ----------------------------------------------------------------------------

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"width": 0.0, "height": 0.0, "class": ""}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["width"] = float(words[1])
                    macros[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {}}

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError("DEF has no DIEAREA")
    design["die"] = tuple(int(value) for value in die.groups())

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("DEF has no COMPONENTS section")
    for record in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        instance, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][instance] = {
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("DEF has no PINS section")
    for record in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, rest = match.groups()
        if "+ SPECIAL" in rest or "+ USE POWER" in rest or "+ USE GROUND" in rest:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"][name] = (int(place.group(2)), int(place.group(3))) if place else None

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for record in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
            if not match:
                continue
            name, rest = match.groups()
            rest = rest.split("+")[0]
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def side_of(point, die, tolerance):
    x, y = point
    x0, y0, x1, y1 = die
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    if abs(y - y1) <= tolerance:
        return "north"
    if abs(y - y0) <= tolerance:
        return "south"
    return "inside"


def bare_name(name):
    return name.replace("\\", "").split("[")[0]


def check_pins(design, rules, failures):
    die = design["die"]
    units = design["units"]
    tolerance = int(rules.get("pin_edge_tolerance_um", 1.0) * units)
    height = die[3] - die[1]
    strip = die[1] + rules.get("south_strip_fraction", 0.0) * height
    sides = rules["pin_sides"]
    counted = 0
    for name, point in sorted(design["pins"].items()):
        if point is None:
            failures.append("pins: " + f"pin {name} is not placed")
            continue
        wanted = None
        for pattern, side in sides.items():
            if re.fullmatch(pattern, bare_name(name)):
                wanted = side
                break
        if wanted is None:
            failures.append("pins: " + f"pin {name} matches no pin-side rule")
            continue
        seen = side_of(point, die, tolerance)
        if seen != wanted:
            failures.append("pins: " + f"pin {name} is on the {seen} side, expected {wanted}")
        if wanted in ("west", "east") and point[1] < strip:
            failures.append("pins: " + f"pin {name} lies in the south strip kept free for the refit")
        counted += 1
    if counted == 0:
        failures.append("pins: no signal pins found")
    return counted


def check_macros(design, lef, rules, failures):
    expected = rules.get("macros", {})
    found = {}
    for instance, component in design["components"].items():
        master = component["master"]
        if lef.get(master, {}).get("class", "").startswith("BLOCK"):
            found.setdefault(master, []).append((instance, component))
    for master, rule in expected.items():
        placed = found.get(master, [])
        if len(placed) != rule["count"]:
            failures.append("macros: " + f"{len(placed)} instances of {master}, expected {rule['count']}")
        for instance, component in placed:
            if not component["placed"]:
                failures.append("macros: " + f"macro {instance} is not placed")
            elif component["orient"] not in rule["orientations"]:
                failures.append(
                    "macros: " + f"macro {instance} has orientation {component['orient']}, "
                    f"expected one of {rule['orientations']}")
    for master in found:
        if master not in expected:
            failures.append("macros: " + f"macro {master} has no rule")
    return sum(len(value) for value in found.values())


def check_outline(design, lef, rules, failures):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / units
    height = (y1 - y0) / units
    if "min_height_um" in rules and height < rules["min_height_um"]:
        failures.append("aspect: " + f"die height {height:.2f} um below {rules['min_height_um']} um")
    if "max_aspect" in rules:
        aspect = max(width, height) / min(width, height)
        if aspect > rules["max_aspect"]:
            failures.append("aspect: " + f"aspect ratio {aspect:.2f} above {rules['max_aspect']}")
    margin = rules.get("core_margin_um", 0.0)
    core_area = (width - 2 * margin) * (height - 2 * margin)
    cell_area = 0.0
    block_area = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master not in lef:
            unknown.add(master)
            continue
        kind = lef[master]["class"]
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or "ENDCAP" in kind:
            continue
        area = lef[master]["width"] * lef[master]["height"]
        if kind.startswith("BLOCK"):
            block_area += area
        else:
            cell_area += area

    # The top counts only its own cells over the area the blocks leave free
    if rules.get("utilization_basis", "all") == "own":
        core_area -= block_area
    else:
        cell_area += block_area
    if unknown:
        failures.append("lef: " + f"masters missing from the LEF files: {sorted(unknown)[:5]}")
    utilization = 100.0 * cell_area / core_area
    low, high = rules["utilization_pct"]
    if not low <= utilization <= high:
        failures.append("utilization: " + f"utilization {utilization:.1f}% outside {low}..{high}%")
    return width, height, utilization


def check_layers(config_path, rules, failures):
    text = Path(config_path).read_text()
    match = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.M)
    if not match:
        failures.append("layer: " + f"{config_path} sets no MAX_ROUTING_LAYER")
        return None
    if match.group(1) != rules["top_routing_layer"]:
        failures.append("layer: " + f"MAX_ROUTING_LAYER is {match.group(1)}, expected {rules['top_routing_layer']}")
    return match.group(1)


def check_chains(design, rules, failures):
    scan = rules["scan"]
    flops = {name for name, component in design["components"].items()
             if re.fullmatch(scan["flop_master"], component["master"])}
    if not flops:
        failures.append("chains: no scan flops found")
        return []
    drivers = {}
    loads = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            loads.setdefault(net, []).append((instance, pin))
            drivers.setdefault((instance, pin), net)
    net_of_pin = drivers
    buffers = re.compile(scan["buffer_master"])
    lengths = []
    chained = set()
    out_pins = {f"{scan['out_port']}[{chain}]" for chain in range(scan["chains"])}

    # From one net, through buffers and inverters, to the next scan input
    def next_stop(net):
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN" and pin in out_pins:
                    return ("port", pin)
                if instance in flops and pin == scan["scan_in_pin"]:
                    return ("flop", instance)
                component = design["components"].get(instance)
                if (component and pin == scan["buffer_in_pin"]
                        and buffers.fullmatch(component["master"])):
                    following = net_of_pin.get((instance, scan["buffer_out_pin"]))
                    if following:
                        frontier.append(following)
        return None

    for chain in range(scan["chains"]):
        net = net_of_pin.get(("PIN", f"{scan['in_port']}[{chain}]"))
        length = 0
        reached = None
        while net is not None:
            stop = next_stop(net)
            if stop is None:
                break
            kind, name = stop
            if kind == "port":
                reached = name
                break
            if name in chained:
                failures.append("chains: " + f"flop {name} sits on two chains")
                break
            chained.add(name)
            length += 1
            net = net_of_pin.get((name, scan["scan_out_pin"]))
        if reached != f"{scan['out_port']}[{chain}]":
            failures.append("chains: " + f"chain {chain} does not reach {scan['out_port']}[{chain}]")
        if length > scan["max_length"]:
            failures.append("chains: " + f"chain {chain} holds {length} flops, above {scan['max_length']}")
        lengths.append(length)
    missing = flops - chained
    if missing:
        failures.append("chains: " + f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")
    return lengths


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-def", help="judge the starting utilization on this DEF")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--no-chains", action="store_true")
    parser.add_argument("--key", help="pending-list prefix; a listed KEY_KIND leaves that kind open")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    rules = tomllib.loads(Path(arguments.rules).read_text())
    lef = read_lef_macros(arguments.lef)
    design = read_def(arguments.def_path)
    failures = []

    # Starting utilization is judged before scan, taps and repair add cells
    if arguments.floorplan_def:
        width, height, utilization = check_outline(read_def(arguments.floorplan_def), lef, rules, failures)
    else:
        width, height, utilization = check_outline(design, lef, rules, failures)
    pins = check_pins(design, rules, failures)
    macros = check_macros(design, lef, rules, failures)
    layer = check_layers(arguments.config, rules, failures)
    chains = [] if arguments.no_chains else check_chains(design, rules, failures)

    print(f"outline      {width:.2f} x {height:.2f} um")
    print(f"utilization  {utilization:.1f} %")
    print(f"pins         {pins}")
    print(f"macros       {macros}")
    print(f"top layer    {layer}")
    print(f"chains       {chains if chains else 'not checked' if arguments.no_chains else 'none'}")
    listed = set()
    if arguments.key and Path(arguments.pending).exists():
        for line in Path(arguments.pending).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                listed.add(line.split()[0])
    unlisted = 0
    for failure in failures:
        kind, text = failure.split(": ", 1)
        if arguments.key and f"{arguments.key}_{kind}" in listed:
            print(f"open {kind}: {text} (listed as {arguments.key}_{kind})")
        else:
            print(f"FAIL {kind}: {text}")
            unlisted += 1
    print("FLOORPLAN " + ("FAIL" if unlisted else "PASS"))
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
