#!/usr/bin/env python3
"""Netlist side of the scan shift simulation."""

import argparse
import json
import re
import sys
from collections import Counter

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def expression(items, position):
    """One net expression up to a closing parenthesis, as a list of scalar nets."""
    nets = []
    depth = 0
    while True:
        item = items[position]
        if item == "(":
            depth += 1
        elif item == ")":
            if depth == 0:
                return nets, position
            depth -= 1
        elif item in ("{", "}", ","):
            pass
        elif item == "[" and nets:
            index = items[position + 1]
            if items[position + 2] != "]":
                raise NetlistError(f"part select {nets[-1]}[{index}...] is not handled")
            nets[-1] = f"{nets[-1]}[{index}]"
            position += 2
        else:
            nets.append(item)
        position += 1


def parse(path):
    try:
        with open(path) as handle:
            items = tokens(handle.read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")

    modules = {}
    position = 0
    while position < len(items):
        if items[position] != "module":
            raise NetlistError(f"{path}: expected module, found {items[position]!r}")
        module = Module(items[position + 1])
        position = items.index(";", position) + 1

        while items[position] != "endmodule":
            keyword = items[position]
            end = items.index(";", position)
            if keyword in ("input", "output", "inout"):
                statement = items[position + 1:end]
                msb = lsb = None
                if statement[0] == "[":
                    msb, lsb = int(statement[1]), int(statement[3])
                    statement = statement[5:]
                for name in statement:
                    if name != ",":
                        module.ports[name] = (keyword, msb, lsb)
            elif keyword == "assign":
                equals = items.index("=", position)
                target, _ = expression(items[position + 1:equals] + [")"], 0)
                source, _ = expression(items[equals + 1:end] + [")"], 0)
                module.assigns.append((target, source))
            elif keyword not in ("wire", "supply0", "supply1", "tri"):
                master = keyword
                name = items[position + 1]
                if name == "#":
                    raise NetlistError(f"{path}: parameters on {master} are not handled")
                if items[position + 2] != "(":
                    raise NetlistError(f"{path}: cannot read the statement at {master} {name}")
                pins = {}
                cursor = position + 3
                while items[cursor] == ".":
                    pin = items[cursor + 1]
                    nets, cursor = expression(items, cursor + 3)
                    pins[pin] = nets
                    cursor += 1
                    if items[cursor] == ",":
                        cursor += 1
                if items[cursor] != ")" or items[cursor + 1] != ";":
                    raise NetlistError(f"{path}: instance {name} of {master} is not by named pins")
                end = cursor + 1
                module.instances.append((master, name, pins))
            position = end + 1
        modules[module.name] = module
        position += 1
    return modules


def load(paths):
    modules = {}
    for path in paths:
        for name, module in parse(path).items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


def scan_flops(modules, name, memo=None):
    memo = {} if memo is None else memo
    if name not in memo:
        count = 0
        for master, _, _ in modules[name].instances:
            if SCAN_FLOP.match(master):
                count += 1
            elif master in modules:
                count += scan_flops(modules, master, memo)
        memo[name] = count
    return memo[name]


def harness(arguments):
    modules = load(arguments.netlist)
    if arguments.level not in modules:
        raise NetlistError(f"no module {arguments.level} in {' '.join(arguments.netlist)}")
    top = modules[arguments.level]

    # Every instance must have a model
    missing = Counter()
    for module in modules.values():
        for master, _, _ in module.instances:
            if master not in modules and not master.startswith(("sg13g2_", "RM_IHPSG13_")):
                missing[master] += 1
    if missing:
        raise NetlistError("no netlist for " + ", ".join(sorted(missing)))

    # Chains from the ports
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        if port not in top.ports:
            raise NetlistError(f"{arguments.level} has no port {port}")
        if top.ports[port][0] != direction:
            raise NetlistError(f"{arguments.level}.{port} is not an {direction}")
    widths = set()
    for port in ("scan_in", "scan_out"):
        _, msb, lsb = top.ports[port]
        if msb is None or lsb != 0:
            raise NetlistError(f"{arguments.level}.{port} must be a vector [N:0]")
        widths.add(msb + 1)
    if len(widths) != 1:
        raise NetlistError(f"{arguments.level}: scan_in and scan_out differ in width")
    chains = widths.pop()
    if chains != arguments.chains:
        raise NetlistError(f"{arguments.level} has {chains} scan chains at its ports, "
                           f"the specification has {arguments.chains}")

    holds = {}
    for hold in arguments.hold:
        port, value = hold.split("=")
        holds[port] = value
    for port in arguments.clock + list(holds):
        if top.ports.get(port, ("",))[0] != "input" or top.ports[port][1] is not None:
            raise NetlistError(f"{arguments.level} has no scalar input {port}")

    # Harness: clocks, shift-mode pins, chains, every other input low
    lines = [
        f"localparam int CHAINS = {chains};",
        f"localparam int SCAN_FLOPS = {scan_flops(modules, arguments.level)};",
        "logic shift_clock;",
        "logic [CHAINS-1:0] scan_in;",
        "wire [CHAINS-1:0] scan_out;",
        f"{arguments.level} dut (",
    ]
    connections = []
    for port, (direction, msb, _) in sorted(top.ports.items()):
        if port in ("scan_in", "scan_out"):
            connections.append(f"  .{port}({port})")
        elif port in arguments.clock:
            connections.append(f"  .{port}(shift_clock)")
        elif port in holds:
            connections.append(f"  .{port}(1'b{holds[port]})")
        elif direction == "input":
            connections.append(f"  .{port}('0)")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    flops = {name: scan_flops(modules, name) for name in modules}
    print(json.dumps({"chains": chains, "scan_flops": flops[arguments.level],
                      "modules": {name: count for name, count in flops.items() if count}}))


def trace(module, chain):
    """Scan flops of one chain in order, from scan_in through buffers and inverters."""
    loads = {}
    for master, name, pins in module.instances:
        for pin, nets in pins.items():
            if len(nets) == 1 and pin not in OUTPUT_PINS:
                loads.setdefault(nets[0], []).append((master, name, pin, pins))
    for target, source in module.assigns:
        for sink, origin in zip(target, source):
            loads.setdefault(origin, []).append(("assign", sink, "A", {"X": [sink]}))

    flops = []
    net = f"scan_in[{chain}]"
    while True:
        found = []
        frontier = [net]
        seen = set()
        while frontier and not found:
            following = []
            for current in frontier:
                for master, name, pin, pins in loads.get(current, []):
                    if SCAN_FLOP.match(master) and pin == "SCD":
                        found.append((name, pins))
                    elif (master == "assign" or PASS_THROUGH.match(master)) and name not in seen:
                        seen.add(name)
                        following += [nets[0] for output, nets in pins.items() if output in ("X", "Y")]
            frontier = following
        if not found:
            return flops
        if len(found) > 1:
            raise NetlistError(f"chain {chain} forks after {len(flops)} flops")
        name, pins = found[0]
        if name in (flop for flop, _ in flops):
            raise NetlistError(f"chain {chain} loops at {name}")
        flops.append((name, pins))
        net = pins.get("Q", [None])[0]


def cut(arguments):
    modules = load([arguments.netlist])
    module = modules[arguments.level]
    flops = trace(module, arguments.chain)
    if len(flops) < 3:
        raise NetlistError(f"chain {arguments.chain} traces to {len(flops)} flops only")
    victim, pins = flops[len(flops) // 2]
    scan_net = pins["SCD"][0]

    # Tie the middle flop's scan input low in a copy of the netlist
    with open(arguments.netlist) as handle:
        text = handle.read()
    heads = [match.end() for match in re.finditer(r"sg13g2_sdf\w+\s+" + re.escape(victim) + r"\s*\(", text)]
    if len(heads) != 1:
        raise NetlistError(f"found {len(heads)} instances named {victim}")
    tail = text.index(";", heads[0])
    body, count = re.subn(r"\.SCD\(\s*" + re.escape(scan_net) + r"\s*\)", ".SCD(1'b0)", text[heads[0]:tail])
    if count != 1:
        raise NetlistError(f"found {count} scan inputs on {victim}")
    text = text[:heads[0]] + body + text[tail:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(json.dumps({"chain": arguments.chain, "traced_length": len(flops),
                      "position": len(flops) // 2 + 1, "flop": victim}))


def report(arguments):
    """Chain table from the simulation log. A broken or missing chain and any unread line fail."""
    results = {}
    summary = None
    problems = []
    with open(arguments.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            passed = re.fullmatch(r"SCAN chain (\d+) PASS length (\d+)", line)
            failed = re.fullmatch(r"SCAN chain (\d+) FAIL (.+)", line)
            totals = re.fullmatch(r"SCAN cycles (\d+) flops (\d+) on_chains (\d+)", line)
            if passed:
                chain, result = int(passed.group(1)), ("PASS", int(passed.group(2)), "")
            elif failed:
                note = failed.group(2)
                if re.fullmatch(r"never emerged, scan_out [01] since cycle 0", note):
                    note += ", so it is tied and the chain has length 0"
                chain, result = int(failed.group(1)), ("FAIL", None, note)
            elif totals and summary is None:
                summary = [int(value) for value in totals.groups()]
                continue
            else:
                problems.append(f"unexpected line in {arguments.log}: {line}")
                continue
            if chain in results or not 0 <= chain < arguments.chains:
                problems.append(f"unexpected result for chain {chain}: {line}")
            results[chain] = result

    print(f"{'chain':>5}  {'result':6}  {'length':>6}  note")
    for chain in range(arguments.chains):
        verdict, length, note = results.get(chain, ("FAIL", None, "no result from the simulation"))
        if chain not in results:
            problems.append(f"chain {chain} has no result")
        elif verdict != "PASS":
            problems.append(f"chain {chain} is broken")
        shown = "" if length is None else str(length)
        print(f"{chain:>5}  {verdict:6}  {shown:>6}  {note}")

    if summary is None:
        problems.append("the simulation did not finish")
    else:
        cycles, flops, on_chains = summary
        print(f"{cycles} shift cycles, {flops} scan flops in {arguments.level}, {on_chains} on the chains")
        if not problems and on_chains != flops:
            problems.append(f"{flops - on_chains} scan flops are on no chain")

    for problem in problems:
        print(f"FAIL {problem}")
    lengths = [results[chain][1] for chain in sorted(results) if results[chain][0] == "PASS"]
    if problems:
        print(f"SCAN FAIL {arguments.level}")
        sys.exit(1)
    print(f"SCAN PASS {arguments.level}: {arguments.chains} chains of {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("harness")
    command.add_argument("--level", required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--clock", action="append", default=[])
    command.add_argument("--hold", action="append", default=[])
    command.add_argument("--output", required=True)
    command.add_argument("netlist", nargs="+")
    command.set_defaults(run=harness)

    command = commands.add_parser("cut")
    command.add_argument("--level", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--output", required=True)
    command.add_argument("netlist")
    command.set_defaults(run=cut)

    command = commands.add_parser("report")
    command.add_argument("--level", required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--log", required=True)
    command.set_defaults(run=report)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_netlist: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
