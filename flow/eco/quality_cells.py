#!/usr/bin/env python3
"""Cells of one unit of a hierarchical Yosys netlist, as Tcl commands for the
functional ECO: quality_cells.py NETLIST TOP INSTANCE OUTPUT"""
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
BUFFER = re.compile(r"^sg13g2_buf_\d+$")

CELL = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)\s*;")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def read_modules(path):
    modules = {}
    module = None
    cell = None
    with open(path) as netlist:
        for line in netlist:
            line = line.rstrip("\n")
            if line.startswith("module "):
                name = net_name(line.split()[1].split("(")[0])
                module = {"ports": {}, "cells": []}
                modules[name] = module
                continue
            if module is None:
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                name = net_name(name)
                if high is None:
                    module["ports"][name] = (direction, [name])
                else:
                    step = -1 if int(high) >= int(low) else 1
                    module["ports"][name] = (direction, [f"{name}[{index}]" for index in
                                                         range(int(high), int(low) + step, step)])
                continue
            match = CELL.match(line)
            if match and not line.strip().startswith("."):
                cell = {"master": net_name(match.group(1)), "name": net_name(match.group(2)), "pins": {}}
                module["cells"].append(cell)
                continue
            match = PIN.match(line)
            if match and cell is not None:
                cell["pins"][match.group(1)] = bits(match.group(2))
                continue
            if line.strip() == ");":
                cell = None
    return modules


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        sys.exit(f"quality_cells.py: name {text!r} needs quoting")
    return "{" + text + "}"


def driver(modules, module_name, net, prefix):
    """Flattened instance and pin that drive a net, past buffers and module ports"""
    module = modules[module_name]
    for cell in module["cells"]:
        if cell["master"] in modules:
            inner = modules[cell["master"]]
            for port, (direction, port_bits) in inner["ports"].items():
                if direction != "output" or port not in cell["pins"]:
                    continue
                connected = cell["pins"][port]
                if net in connected:
                    bit = port_bits[connected.index(net)]
                    return driver(modules, cell["master"], bit, f"{prefix}{cell['name']}/")
            continue
        for pin, connected in cell["pins"].items():
            if pin in OUTPUT_PINS and connected == [net]:
                if BUFFER.match(cell["master"]):
                    return driver(modules, module_name, cell["pins"]["A"][0], prefix)
                return prefix + cell["name"], pin
    for port, (direction, port_bits) in module["ports"].items():
        if direction == "input" and net in port_bits:
            return None
    sys.exit(f"quality_cells.py: no driver of {net} in {module_name}")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    path, top, instance, output = sys.argv[1:]
    modules = read_modules(path)
    if top not in modules:
        sys.exit(f"quality_cells.py: no module {top} in {path}")
    parent = modules[top]
    units = [cell for cell in parent["cells"] if cell["name"] == instance]
    if len(units) != 1:
        sys.exit(f"quality_cells.py: no instance {instance} in {top}")
    unit = units[0]
    module = modules[unit["master"]]

    # Port bits of the unit, with the parent's nets on them
    port_of = {}
    for port, (direction, port_bits) in module["ports"].items():
        outside = unit["pins"].get(port)
        if outside is None or len(outside) != len(port_bits):
            sys.exit(f"quality_cells.py: port {port} of {instance} is not fully connected")
        for bit, net in zip(port_bits, outside):
            port_of[bit] = (direction, net)

    # ABC's buffers collapse onto the net that drives them
    parent_of = {}

    def find(net):
        while parent_of.get(net, net) != net:
            net = parent_of[net]
        return net

    cells = []
    for cell in module["cells"]:
        if cell["master"] in modules:
            sys.exit(f"quality_cells.py: {instance} holds a module instance {cell['name']}")
        if BUFFER.match(cell["master"]):
            source = find(cell["pins"]["A"][0])
            sink = find(cell["pins"]["X"][0])
            if port_of.get(sink, ("",))[0] == "output":
                source, sink = sink, source
            parent_of[sink] = source
        else:
            cells.append(cell)

    def unit_net(net):
        net = find(net)
        if net in port_of:
            direction, outside = port_of[net]
            if direction == "input":
                return "@" + outside
            return outside
        return f"{instance}/{net}"

    lines = []
    for cell in cells:
        pins = []
        for pin, connected in sorted(cell["pins"].items()):
            if len(connected) != 1:
                sys.exit(f"quality_cells.py: pin {pin} of {cell['name']} is a bus")
            pins += [pin, tcl_word(odb_name(unit_net(connected[0])))]
        lines.append(f"quality_cell {tcl_word(odb_name(instance + '/' + cell['name']))} {cell['master']} "
                     f"{{{' '.join(pins)}}}")

    # Sources of the inputs: the parent's net by name, and the cell that
    # drives it past buffers
    for bit, (direction, outside) in sorted(port_of.items()):
        if direction == "input":
            source = driver(modules, top, outside, "")
            if source is None:
                lines.append(f"quality_input {tcl_word(odb_name(outside))} {{}} {{}}")
            else:
                lines.append(f"quality_input {tcl_word(odb_name(outside))} "
                             f"{tcl_word(odb_name(source[0]))} {source[1]}")
        else:
            lines.append(f"quality_output {tcl_word(odb_name(outside))} {tcl_word(odb_name(unit_net(bit)))}")

    with open(output, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")
    print(f"quality_cells.py: {len(cells)} cells of {instance} ({len(module['cells']) - len(cells)} "
          f"buffers dropped), {len(port_of)} port bits")


if __name__ == "__main__":
    main()
