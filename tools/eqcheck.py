#!/usr/bin/env python3
# ============================================================================
# eqcheck.py : equivalence of a level's netlist with its RTL
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.realpath(os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM"))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The top is checked with the slices as black boxes. Its divided AXI clock
# comes from a register on clk, so the control rule is off there, which
# leaves glitches and clock crossings unchecked.
#
# At the top, scan flip-flops are reduced to plain ones in the copy of the
# netlist that is proved (see reduce_scan_flops). The search finds no
# relation between the registers where a scan flip-flop of the AXI domain
# keeps its scan input, even with scan_en held at 0: with a scan input tied
# low it still ends without an answer, and with the scan inputs of the AXI
# domain fed from their own data input, or with the flip-flops reduced, it
# passes in about a minute (runs at 4e62390, placed and final netlists). The
# slice is proved on its netlist as written.

LEVELS = {
    "mfw_slice": {
        "design":       "designs/mfw_slice.json",
        "blackboxes":   [],
        "control_rule": "on",
        "reduce_scan":  False,
        "golden_x":     "free",
        "budget":       900,
    },
    "mfw_top": {
        "design":       "design.json",
        "blackboxes":   ["mfw_slice"],
        "control_rule": "off",
        "reduce_scan":  True,
        "golden_x":     "free",
        "budget":       2700,
    },
}

CLOCKS     = ["clk"]
CONSTANTS  = {"scan_en": 0, "test_mode": 0}
SCAN_PORTS = ["scan_out"]

CELL_LIBS = [
    f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_{stamp}"
    for vt in ("R", "L", "SL")
    for group, stamp in (("INVBUF", "220122.lib.gz"), ("SIMPLE", "211120.lib.gz"),
                         ("AO", "211120.lib.gz"), ("OA", "211120.lib.gz"),
                         ("SEQ", "220123.lib"))
]
MACRO_LIBS = ["fakeram7_256x32.lib", "fakeram7_128x64.lib"]

# ----------------------------------------------------------------------------
# Netlist of a placed or routed database
# ----------------------------------------------------------------------------
# Taps, fillers, end caps and antenna diodes have no function, so they are
# deleted from the loaded design before it is written. The database itself is
# never saved.

DATABASES = {
    "place": "3_place.odb",
    "final": "6_final.odb",
}

WRITE_NETLIST_TCL = """\
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
              ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set removed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in $physical} {
    dict incr removed [$master getName]
    odb::dbInst_destroy $inst
  }
}
dict for {master count} $removed {
  puts [format "Removed %-28s %6d" $master $count]
}

write_verilog $::env(NETLIST_FILE)
"""


def run(command, log, cwd=ROOT, env=None):
    print("+ " + " ".join(command), flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


def tail(log, count=20):
    with open(log) as stream:
        sys.stdout.write("".join(stream.readlines()[-count:]))


def strip_ports(text, top, names):
    """Turns output ports of the top module into plain wires."""
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not match:
        sys.exit(f"eqcheck: no module {top} in the netlist")
    header_end = text.index(");", match.end())
    ports = [port.strip() for port in text[match.end():header_end].split(",")]
    kept = [port for port in ports if port not in names]
    if len(ports) - len(kept) != len(names):
        sys.exit(f"eqcheck: ports {names} not all found in the header of {top}")
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    for name in names:
        body, count = re.subn(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                              r"wire \g<1>" + name + ";", body, count=1)
        if count != 1:
            sys.exit(f"eqcheck: no output declaration of {name} in {top}")
    return text[:match.end()] + ", ".join(kept) + body + text[body_end:]


# ----------------------------------------------------------------------------
# Scan flip-flops under a held scan enable
# ----------------------------------------------------------------------------
# A scan flip-flop whose SE pin is driven from the scan_en port through
# buffers alone loads its D pin while scan_en is held at 0, which is what the
# proof assumes: the library gives SDFH the next state !D there, as DFFHQN
# has. Such a flip-flop is written as the DFFHQN of its flavour, with its SE
# and SI pins left off. A flip-flop whose SE comes from anything else (an
# inverter, a gate, a constant, another port) stays as it is, so that the
# proof still sees it. The scan chains themselves are checked by the scan
# flush, not here.

SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_(R|L|SL)")
BUFFER    = re.compile(r"(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)")
KEYWORDS  = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
INSTANCE  = re.compile(r"^[ \t]*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN       = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ALIAS     = re.compile(r"^[ \t]*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)


def reduce_scan_flops(text, enable="scan_en"):
    """Writes scan flip-flops fed by the held scan enable as plain ones.

    Returns the new text, the count of reduced flip-flops and the names of
    those kept because their SE pin does not come from the enable."""
    driver = {}
    for match in ALIAS.finditer(text):
        driver[match.group(1)] = match.group(2)
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS or not BUFFER.fullmatch(master):
            continue
        pins = dict(PIN.findall(match.group(3)))
        if "Y" in pins and "A" in pins:
            driver[pins["Y"]] = pins["A"]

    def from_enable(net):
        seen = set()
        while net != enable:
            if net in seen or net not in driver:
                return False
            seen.add(net)
            net = driver[net]
        return True

    reduced = 0
    kept = []

    def replace(match):
        nonlocal reduced
        flavour = SCAN_FLOP.fullmatch(match.group(1))
        if match.group(1) in KEYWORDS or not flavour:
            return match.group(0)
        pins = PIN.findall(match.group(3))
        names = [name for name, _ in pins]
        se = dict(pins).get("SE")
        if sorted(names) != ["CLK", "D", "QN", "SE", "SI"] or not from_enable(se):
            kept.append(match.group(2))
            return match.group(0)
        reduced += 1
        connections = ", ".join(f".{name}({net} )" if net.startswith("\\") else f".{name}({net})"
                                for name, net in pins if name not in ("SE", "SI"))
        return f" DFFHQNx1_ASAP7_75t_{flavour.group(1)} {match.group(2)} ({connections});"

    return INSTANCE.sub(replace, text), reduced, kept


def hint_keys(hints):
    """Job keys that the synthesis hints ask for."""
    keys = {}
    with open(os.path.join(hints, "hints.lec")) as stream:
        for line in stream:
            match = re.match(r"#\s*the job needs\s+(.*)", line)
            if match:
                keys.update(re.findall(r"(\w+):\s*([^,;\s]+)", match.group(1)))
    return keys


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Proves a level's netlist equal to its RTL.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("stage", choices=["synth"] + sorted(DATABASES))
    parser.add_argument("--variant", default="base", help="flow variant whose database is read")
    parser.add_argument("--netlist", help="prove this netlist in place of the stage's own")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, help="wall-clock budget in seconds")
    parser.add_argument("--work", help="work folder under build/, named eq_*")
    arguments = parser.parse_args()
    if arguments.work and not re.fullmatch(r"eq_[\w.-]+", arguments.work):
        parser.error("the work folder must be named eq_* and lie directly in build/")

    level = LEVELS[arguments.level]
    build = os.path.realpath(os.path.join(ROOT, "build"))
    level_build = os.path.join(build, arguments.level)
    work = os.path.join(build, arguments.work or f"eq_{arguments.level}_{arguments.stage}")
    inputs = os.path.join(work, "in")
    started = time.monotonic()

    # Fresh work folder, inputs one level below it
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(inputs)

    # Netlist
    netlist = os.path.join(inputs, "netlist.v")
    if arguments.netlist:
        shutil.copyfile(os.path.realpath(arguments.netlist), netlist)
    elif arguments.stage == "synth":
        shutil.copyfile(os.path.join(level_build, "synth.v"), netlist)
    else:
        database = os.path.join(level_build, "results/asap7", arguments.level, arguments.variant,
                                DATABASES[arguments.stage])
        if not os.path.isfile(database):
            sys.exit(f"eqcheck: {database} is missing")
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as stream:
            stream.write(WRITE_NETLIST_TCL)
        env = dict(os.environ, ODB_FILE=database, NETLIST_FILE=netlist)
        log = os.path.join(work, "write_netlist.log")
        if run(["laypnr", "-threads", str(arguments.threads), "-exit", script], log, env=env) != 0:
            tail(log)
            sys.exit("eqcheck: the netlist could not be written")
        tail(log, 40)

    # Copy without the scan outputs
    with open(netlist) as stream:
        text = strip_ports(stream.read(), arguments.level, SCAN_PORTS)
    if level["reduce_scan"]:
        text, reduced, kept = reduce_scan_flops(text)
        print(f"Scan flip-flops written as plain ones: {reduced}; kept, SE not from scan_en: {len(kept)}")
        for name in kept[:20]:
            print(f"  kept {name}")
    with open(os.path.join(inputs, "net.v"), "w") as stream:
        stream.write(text)

    # Reference
    with open(os.path.join(ROOT, level["design"])) as stream:
        sources = json.load(stream)["files"]
    libraries = [os.path.join(LIB_DIR, name) for name in CELL_LIBS + MACRO_LIBS]
    findings = os.path.join(inputs, "ref_findings.txt")
    command = ["gatesyn", "ref", "--top", arguments.level, "--threads", str(arguments.threads),
               "-o", os.path.join(inputs, "ref.v"), "--findings", findings]
    for library in libraries:
        command += ["--lib", library]
    for module in level["blackboxes"]:
        command += ["--blackbox", module]
    for port in SCAN_PORTS:
        command += ["--remove-port", port]
    log = os.path.join(work, "ref.log")
    if run(command + sources, log) != 0:
        tail(log)
        sys.exit("eqcheck: the reference could not be written")

    # Findings that bear on the proof
    counts = {}
    with open(findings) as stream:
        for line in stream:
            kind = line.split(maxsplit=1)[0] if line.strip() else ""
            if kind in ("", "wire", "memory", "module", "file", "box") or kind.startswith("#"):
                continue
            counts[kind] = counts.get(kind, 0) + 1
            if kind != "warning":
                print("Reference finding: " + line.rstrip())
            if kind == "stop":
                sys.exit("eqcheck: the reference was refused")
    if counts:
        summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
        print(f"Reference findings: {summary}, listed in {findings}")

    # Job
    hints = os.path.join(level_build, "synth_hints")
    if not os.path.isfile(os.path.join(hints, "hints.lec")):
        sys.exit(f"eqcheck: {hints} holds no hints of synthesis")
    job = {
        "input_paths":         "\n  - " + yaml_list(["in/ref.v", "in/ref.v.boxes"])
                               + "\n  - " + yaml_list(["in/net.v", "in/ref.v.boxes"]),
        "verilog_design1_top": f"'{arguments.level}'",
        "verilog_design2_top": f"'{arguments.level}'",
        "liberty_files":       yaml_list(libraries),
        "mode":                "replace",
        "golden_x":            level["golden_x"],
        "coarse_cells":        "true",
        "clock":               yaml_list(CLOCKS),
        "constants":           "{" + ", ".join(f"{name}: {value}" for name, value in CONSTANTS.items()) + "}",
        "control_rule":        level["control_rule"],
        "hints":               yaml_list([hints]),
        "threads":             str(arguments.threads),
        "budget_wall_s":       str(arguments.budget or level["budget"]),
        "report_json":         "report.json",
        "log_file":            "eqcheck.log",
    }
    job.update(hint_keys(hints))
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        for key, value in job.items():
            separator = "" if value.startswith("\n") else " "
            stream.write(f"{key}:{separator}{value}\n")

    # Proof
    log = os.path.join(work, "eqcheck.out")
    status = run(["eqcheck", "--config", "job.yaml"], log, cwd=work)
    tail(log, 12)
    minutes, seconds = divmod(round(time.monotonic() - started), 60)
    verdict = "passed" if status == 0 else f"FAILED (eqcheck exit {status})"
    print(f"Equivalence of {arguments.level} {arguments.stage}: {verdict} in {minutes}:{seconds:02d}, see {work}")
    sys.exit(0 if status == 0 else max(status, 1))


if __name__ == "__main__":
    main()
