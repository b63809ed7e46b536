#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced from a netlist, shift log judged
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, cell_outputs, drivers, read_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
MEMORY = re.compile(r"^fakeram")
SCAN_INPUT = re.compile(r"^scan_in\[(\d+)\]$")


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = dict(outputs)
        for module in modules.values():
            self.outputs[module.name] = set(module.outputs())
        self.driven = {}
        self.chains = {}

    def drivers(self, module):
        if module.name not in self.driven:
            self.driven[module.name] = drivers(module, self.outputs)
        return self.driven[module.name]

    # ------------------------------------------------------------------------
    # One chain, traced back from its scan output
    # ------------------------------------------------------------------------

    def chain(self, module, index):
        key = (module.name, index)
        if key in self.chains:
            return self.chains[key]
        driven = self.drivers(module)
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{module.name} chain {index} loops at net {net}")
            seen.add(net)
            source = driven.get(net)
            if source is None:
                raise NetlistError(f"{module.name} chain {index}: net {net} has no driver")

            if source[0] == "port":
                match = SCAN_INPUT.match(source[2])
                if not match:
                    raise NetlistError(f"{module.name} chain {index} starts at input {source[2]}")
                start = int(match.group(1))
                break

            if source[0] == "assign":
                net = source[1]
                if net.startswith("const:"):
                    raise NetlistError(f"{module.name} chain {index} is tied to a constant")
                continue

            _, instance, pin, bit = source
            cell = instance.cell
            if cell in self.modules:
                inner = self.modules[cell]
                if pin != "scan_out":
                    raise NetlistError(f"{module.name} chain {index} passes {instance.name}.{pin}")
                inner_chain = self.chain(inner, bit)
                flops.extend(f"{instance.name}/{name}" for name in reversed(inner_chain["flops"]))
                inversions += inner_chain["inversions"]
                net = connection(instance, "scan_in", inner_chain["start"])
            elif SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(instance.name)
                inversions += 1
                net = connection(instance, "SI", 0)
            elif BUFFER.match(cell) and pin == "Y":
                net = connection(instance, "A", 0)
            elif INVERTER.match(cell) and pin == "Y":
                inversions += 1
                net = connection(instance, "A", 0)
            else:
                raise NetlistError(
                    f"{module.name} chain {index}: net {net} is driven by {cell} {instance.name}.{pin}")

        flops.reverse()
        if start != index:
            raise NetlistError(f"{module.name} chain {index} starts at scan_in[{start}]")
        result = {"start": start, "flops": flops, "inversions": inversions}
        self.chains[key] = result
        return result

    # ------------------------------------------------------------------------
    # Flops and memories below a module
    # ------------------------------------------------------------------------

    def inventory(self, module, prefix=""):
        flops = []
        memories = 0
        for instance in module.instances.values():
            if instance.cell in self.modules:
                inner_flops, inner_memories = self.inventory(self.modules[instance.cell],
                                                             f"{prefix}{instance.name}/")
                flops.extend(inner_flops)
                memories += inner_memories
            elif SEQUENTIAL.match(instance.cell):
                flops.append(f"{prefix}{instance.name}")
            elif MEMORY.match(instance.cell):
                memories += 1
        return flops, memories


def connection(instance, pin, bit):
    nets = list(reversed(instance.pins.get(pin, [])))
    if bit >= len(nets):
        raise NetlistError(f"{instance.name}.{pin} is not connected")
    net = nets[bit]
    if net.startswith("const:"):
        raise NetlistError(f"{instance.name}.{pin} is tied to {net[6:]}")
    return net


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def trace(arguments):
    models = list(Path(arguments.cells).glob("*.v")) + [Path(path) for path in arguments.model]
    modules = {}
    try:
        for path in arguments.netlist:
            for name, module in read_netlist(path).items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
                modules[name] = module
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in the netlists")
        design = Design(modules, cell_outputs(models))
        top = modules[arguments.top]
        width = top.width("scan_out") if "scan_out" in top.direction else 0
        if width == 0 or top.width("scan_in") != width:
            raise NetlistError(f"{arguments.top} has no matching scan_in and scan_out ports")
        chains = [design.chain(top, index) for index in range(width)]
        flops, memories = design.inventory(top)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1

    failed = False
    on_chains = {}
    for index, chain in enumerate(chains):
        for flop in chain["flops"]:
            if flop in on_chains:
                print(f"FAIL flop {flop} is on chains {on_chains[flop]} and {index}")
                failed = True
            on_chains[flop] = index
    missing = sorted(set(flops) - set(on_chains))
    if missing:
        print(f"FAIL {len(missing)} flops are on no chain, such as {', '.join(missing[:5])}")
        failed = True

    lengths = [len(chain["flops"]) for chain in chains]
    for index, length in enumerate(lengths):
        if length == 0 or length > arguments.limit:
            print(f"FAIL chain {index} holds {length} flops, outside 1 to {arguments.limit}")
            failed = True

    summary = {
        "top": arguments.top,
        "netlists": arguments.netlist,
        "flops": len(flops),
        "memories": memories,
        "chains": [
            {
                "index": index,
                "length": len(chain["flops"]),
                "inverted": chain["inversions"] % 2,
                "first": chain["flops"][0] if chain["flops"] else "",
                "last": chain["flops"][-1] if chain["flops"] else "",
            }
            for index, chain in enumerate(chains)
        ],
    }
    Path(arguments.json).write_text(json.dumps(summary, indent=1) + "\n")
    with open(arguments.table, "w") as table:
        for chain in summary["chains"]:
            table.write(f"{chain['index']} {chain['length']} {chain['inverted']}\n")

    print(f"{arguments.top}: {len(chains)} chains, {len(flops)} flops, {memories} memories, "
          f"{min(lengths)} to {max(lengths)} flops a chain, "
          f"{sum(chain['inverted'] for chain in summary['chains'])} chains inverted")
    print("TRACE " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------

CHAIN_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) inverted (\d) (ok|FAIL.*)$")
MONITOR_LINE = re.compile(r"^SCAN memories (\d+) enable faults (\d+)$")


def judge(arguments):
    summary = json.loads(Path(arguments.json).read_text())
    log = Path(arguments.log)
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []

    seen = {}
    monitors = None
    for line in lines:
        match = CHAIN_LINE.match(line.strip())
        if match:
            seen[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4))
        match = MONITOR_LINE.match(line.strip())
        if match:
            monitors = (int(match.group(1)), int(match.group(2)))

    failed = False
    for chain in summary["chains"]:
        index = chain["index"]
        expected = (chain["length"], chain["inverted"])
        if index not in seen:
            print(f"FAIL chain {index} was not checked")
            failed = True
        elif seen[index][:2] != expected:
            print(f"FAIL chain {index} was checked as {seen[index][:2]}, traced as {expected}")
            failed = True
        elif seen[index][2] != "ok":
            print(f"FAIL chain {index}: {seen[index][2]}")
            failed = True
    extra = set(seen) - {chain["index"] for chain in summary["chains"]}
    if extra:
        print(f"FAIL the log names chains {sorted(extra)} that were not traced")
        failed = True

    if monitors is None:
        print("FAIL no memory enable summary in the log")
        failed = True
    elif monitors[0] != summary["memories"]:
        print(f"FAIL {monitors[0]} memories watched, {summary['memories']} in the netlist")
        failed = True
    elif monitors[1] != 0:
        print(f"FAIL {monitors[1]} memory enable faults in test mode")
        failed = True

    verdicts = [line.strip() for line in lines if line.strip() in ("SCAN PASS", "SCAN FAIL")]
    if verdicts != ["SCAN PASS"]:
        print(f"FAIL the simulation did not end with SCAN PASS ({log})")
        failed = True

    if not failed:
        lengths = [chain["length"] for chain in summary["chains"]]
        print(f"{summary['top']}: {len(lengths)} chains shifted, {min(lengths)} to {max(lengths)} "
              f"flops, {summary['memories']} memories held off")
    print("SCAN " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    traced = commands.add_parser("trace", help="trace every chain of a netlist")
    traced.add_argument("--netlist", action="append", required=True,
                        help="netlist file, the top's first, then those of its blocks")
    traced.add_argument("--top", required=True)
    traced.add_argument("--cells", required=True, help="folder of the cell models")
    traced.add_argument("--model", action="append", default=[], help="memory model file")
    traced.add_argument("--limit", type=int, default=2000, help="most flops in one chain")
    traced.add_argument("--json", required=True)
    traced.add_argument("--table", required=True, help="chain, length, inversion per line")

    judged = commands.add_parser("judge", help="judge the log of the shift simulation")
    judged.add_argument("--json", required=True)
    judged.add_argument("--log", required=True)

    arguments = parser.parse_args()
    return trace(arguments) if arguments.command == "trace" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
