# ============================================================================
# layout_files.py : readers for LEF, DEF and netlists
# ============================================================================

import gzip
import re
from pathlib import Path

# Fill, decap, tap and end cells carry no logic
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP")
PHYSICAL_NAMES = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+")
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")


class LayoutError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"no file {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        properties = False
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"width": None, "height": None, "class": ""}
                elif words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if name:
                        macros[name]["width"], macros[name]["height"] = size
                    elif site:
                        sites[site] = size
                elif words[0] == "CLASS" and name and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        name = None
                    elif words[1] == site:
                        site = None
    for name, macro in macros.items():
        if macro["width"] is None:
            raise LayoutError(f"LEF macro {name} has no SIZE")
    return macros, sites


def is_physical(master, lef_macro=None):
    if lef_macro and lef_macro["class"].startswith(PHYSICAL_CLASSES):
        return True
    return bool(PHYSICAL_NAMES.fullmatch(master))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", re.M)
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", re.M)
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path):
    with open_text(path) as handle:
        text = handle.read()

    units = UNITS.search(text)
    die = DIEAREA.search(text)
    if not units or not die:
        raise LayoutError(f"{path} has no UNITS or no rectangular DIEAREA")
    design = {
        "units": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "rows": [],
        "components": {},
    }

    for match in ROW.finditer(text):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({
            "name": name, "site": site, "x": int(x), "y": int(y),
            "count_x": int(count_x or 1), "count_y": int(count_y or 1),
            "step_x": int(step_x or 0), "step_y": int(step_y or 0),
        })

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise LayoutError(f"{path} has no COMPONENTS section")
    for record in section.group(2).split(";"):
        match = COMPONENT.match(record.strip())
        if not match:
            continue
        instance, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        design["components"][instance] = {
            "master": master,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(design["components"]) != int(section.group(1)):
        raise LayoutError(f"{path} declares {section.group(1)} components and holds "
                          f"{len(design['components'])}")
    return design


def footprint(component, macro, units):
    """Box of a placed instance in DEF units."""
    if component["x"] is None:
        raise LayoutError(f"instance of {component['master']} is not placed")
    width = round(macro["width"] * units)
    height = round(macro["height"] * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def row_boxes(design, sites):
    boxes = []
    units = design["units"]
    for row in design["rows"]:
        if row["site"] not in sites:
            raise LayoutError(f"site {row['site']} of row {row['name']} is in no LEF")
        site_width, site_height = (round(value * units) for value in sites[row["site"]])
        if row["count_y"] == 1:
            width = row["step_x"] * (row["count_x"] - 1) + site_width
            height = site_height
        else:
            width = site_width
            height = row["step_y"] * (row["count_y"] - 1) + site_height
        boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + height))
    return boxes


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_netlist(path, top=None):
    """Leaf cell counts of the top module, with submodules expanded."""
    with open_text(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    bodies = {}
    for match in re.finditer(r"^\s*module\s+(\\?\S+?)\s*[(#;](.*?)^\s*endmodule", text, re.S | re.M):
        bodies[match.group(1)] = match.group(2)
    if not bodies:
        raise LayoutError(f"{path} holds no module")

    children = {}
    for module, body in bodies.items():
        counts = {}
        for match in INSTANCE.finditer(body):
            kind = match.group(1)
            if kind in KEYWORDS:
                continue
            counts[kind] = counts.get(kind, 0) + 1
        children[module] = counts

    if top is None:
        used = {kind for counts in children.values() for kind in counts}
        roots = [module for module in bodies if module not in used]
        if len(roots) != 1:
            raise LayoutError(f"{path} has {len(roots)} top modules; name one with --top")
        top = roots[0]
    if top not in bodies:
        raise LayoutError(f"{path} has no module {top}")

    leaves = {}

    def expand(module, factor, trail):
        if module in trail:
            raise LayoutError(f"module {module} instantiates itself")
        for kind, count in children[module].items():
            if kind in bodies:
                expand(kind, factor * count, trail | {module})
            else:
                leaves[kind] = leaves.get(kind, 0) + factor * count

    expand(top, 1, frozenset())
    return top, leaves
