#!/usr/bin/env python3
"""Sign-off's partition power by group, unit, clock-tree level and gated branch."""

import argparse
import collections
import csv
import json
import math
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = ("clock", "sequential", "combinational", "macro")
GROUP_TOLERANCE_MW = 0.1
TOTAL_TOLERANCE_MW = 0.5

# Top-level cells outside the RTL units, first match wins
PLACES = [
    ("scan enable tree", r"scan_enable_"),
    ("diodes", r"(input_diode_|ANTENNA_)"),
    ("fill and tap", r"(FILLER|TAP_|fill|decap)"),
    ("port buffers", r"(input|output)\d+$"),
    ("repair buffers", r"(fanout|wire|rebuffer|load_slew|hold|split|max_length)\d+$"),
    ("quality ECO cells", r"quality_"),
]


class Failure(Exception):
    pass


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0]:
                    raise ValueError
                watts = [float(value) for value in fields[2:]]
                if not all(math.isfinite(value) for value in watts):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}")
            rows.append((fields[0], fields[1], *watts))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def tool_inputs(folder):
    script_file = os.path.join(folder, "power", "power.tcl")
    script = open(script_file).read()
    library_list = re.search(r"set ::so::libs \[list (.*)\]", script)
    spef = re.search(r'set ::so::spef "([^"]+)"', script)
    if not library_list or not spef:
        raise Failure(f"{script_file}: no libraries or no SPEF")
    libraries = []
    for path in re.findall(r'"([^"]+\.lib)"', library_list.group(1)):
        local = os.path.join(folder, "power", os.path.basename(path))
        libraries.append(local if os.path.exists(local) else path)
    return {
        "LAYOUT_DB": os.path.join(folder, "layout", "final.odb"),
        "LIB_FILES": " ".join(libraries),
        "SPEF": os.path.join(folder, "parasitics", os.path.basename(spef.group(1))),
        "PORTS_SDC": os.path.join(folder, "power", "ports.sdc"),
        "ACTIVITY": os.path.join(folder, "activity", "activity.tcl"),
    }


def trace_tree(folder, name, work, clock_port):
    tree_file = os.path.join(work, f"{name}.tree.tsv")
    log_file = os.path.join(work, f"{name}.tree.log")
    if os.path.exists(tree_file):
        os.remove(tree_file)
    environment = dict(os.environ, **tool_inputs(folder), CLOCK_PORT=clock_port, TREE_FILE=tree_file)
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
               os.path.join(HERE, "clock_tree.tcl")]
    with open(log_file, "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=1800).returncode
    if status or "TREE " not in open(log_file).read() or not os.path.exists(tree_file):
        raise Failure(f"clock trace of {folder} failed, see {log_file}")
    with open(tree_file) as table:
        return {row["instance"]: row for row in csv.DictReader(table, delimiter="\t")}


def unit_of(instance, role):
    match = re.match(r"(u_\w+)/", instance)
    if match:
        return match.group(1)
    if role in ("buffer", "gate"):
        return "clock tree"
    for place, pattern in PLACES:
        if re.match(pattern, instance):
            return place
    return "rx_pair top level"


def branch_of(node):
    if node["gate"]:
        return node["gate"].rsplit("/u_cell", 1)[0]
    if node["role"] == "gate":
        return node["instance"].rsplit("/u_cell", 1)[0]
    return f"ungated below {node['root']}"


def table(title, header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    print(f"\n{title}")
    for line in [header] + rows:
        print("  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                        for column, (value, width) in enumerate(zip(line, widths))))


def mw(value):
    return f"{value:.3f}"


def breakdown(name, folder, work, clock_port, records):
    report_file = os.path.join(folder, "report.json")
    instances_file = os.path.join(folder, "power", "instances.tsv")
    for path in (report_file, instances_file):
        if not os.path.exists(path):
            raise Failure(f"no {path}")
    figures = json.load(open(report_file)).get("figures", {})
    missing = [key for key in ["power_mw"] + [f"{group}_power_mw" for group in GROUPS] if key not in figures]
    if missing:
        raise Failure(f"{report_file}: no figure {', '.join(missing)}")
    instances = read_instances(instances_file)
    tree = trace_tree(folder, name, work, clock_port)
    failures = []
    print(f"\n=== {name}: {folder}")

    # Groups and units
    group_power = collections.Counter()
    unit_power = collections.defaultdict(collections.Counter)
    unit_count = collections.Counter()
    total = 0.0
    for instance, cell, internal, switching, leakage, watts in instances:
        power = watts * 1e3
        role = tree.get(instance, {}).get("role", "")
        if role == "macro":
            group = "macro"
        elif role in ("buffer", "gate"):
            group = "clock"
        elif role in ("flop", "flop_data", "unclocked"):
            group = "sequential"
        else:
            group = "combinational"
        unit = unit_of(instance, role)
        group_power[group] += power
        unit_power[unit][group] += power
        unit_count[unit] += 1
        total += power

    rows = []
    for group in GROUPS:
        signoff = figures[f"{group}_power_mw"]
        difference = group_power[group] - signoff
        rows.append([group, mw(group_power[group]), mw(signoff), f"{difference:+.3f}"])
        records.append((name, "group", group, "mW", group_power[group]))
        if abs(difference) > GROUP_TOLERANCE_MW:
            failures.append(f"{group} group is {difference:+.3f} mW off sign-off's")
    rows.append(["sum", mw(total), mw(figures["power_mw"]), f"{total - figures['power_mw']:+.3f}"])
    table(f"{name} power by group (mW)", ["group", "instances.tsv", "sign-off", "difference"], rows)

    rows = []
    for unit in sorted(unit_power, key=lambda key: -sum(unit_power[key].values())):
        values = [unit_power[unit][group] for group in GROUPS]
        rows.append([unit, unit_count[unit]] + [mw(value) for value in values] + [mw(sum(values))])
        for group, value in zip(GROUPS, values):
            records.append((name, "unit", unit, group, value))
    rows.append(["sum", sum(unit_count.values())] + [mw(group_power[group]) for group in GROUPS] + [mw(total)])
    table(f"{name} power by unit (mW)", ["unit", "cells", *GROUPS, "total"], rows)

    # Clock tree by level and by branch
    power_of = {instance: watts * 1e3 for instance, _, _, _, _, watts in instances}
    roots = sorted({node["root"] for node in tree.values() if node["root"]})
    levels = collections.defaultdict(collections.Counter)
    branches = collections.defaultdict(collections.Counter)
    flop_full = flop_clock = 0.0
    for node in tree.values():
        role, power = node["role"], power_of.get(node["instance"], 0.0)
        if not node["level"]:
            continue
        level, root, branch = int(node["level"]), node["root"], branch_of(node)
        if role in ("buffer", "gate"):
            levels[level][(root, "cells")] += 1
            levels[level][(root, "mW")] += power
            if role == "gate":
                branches[branch]["gate mW"] += power
            else:
                branches[branch]["tree cells"] += 1
                branches[branch]["tree mW"] += power
        elif role == "flop":
            levels[level][(root, "sinks")] += 1
            clocking = float(node["clock_pin_w"]) * 1e3
            flop_full += float(node["full_w"]) * 1e3
            flop_clock += clocking
            branches[branch]["flops"] += 1
            branches[branch]["flop clock pins mW"] += clocking
            branches[branch]["flop rest mW"] += power - clocking
        elif role == "macro":
            levels[level][(root, "sinks")] += 1
            branches[branch]["memories"] += 1
        elif role == "flop_data":
            failures.append(f"{node['instance']} has the clock on data pin {node['pin']}")

    rows = []
    for level in sorted(levels):
        row = [level]
        for root in roots:
            row += [levels[level][(root, "cells")], mw(levels[level][(root, "mW")]), levels[level][(root, "sinks")]]
        rows.append(row)
    rows.append(["sum"] + [value for root in roots for value in (
        sum(levels[level][(root, "cells")] for level in levels),
        mw(sum(levels[level][(root, "mW")] for level in levels)),
        sum(levels[level][(root, "sinks")] for level in levels))])
    header = ["level"] + [f"{label} {index + 1}" for index in range(len(roots)) for label in ("cells", "mW", "sinks")]
    table(f"{name} clock network by level below the port (sinks are flops and memories; roots: "
          + ", ".join(f"{index + 1} {root}" for index, root in enumerate(roots)) + ")", header, rows)
    for level in sorted(levels):
        for root in roots:
            records.append((name, "level", f"{root} {level}", "mW", levels[level][(root, "mW")]))

    columns = ["gate mW", "tree cells", "tree mW", "flops", "flop clock pins mW", "flop rest mW", "memories"]
    rows = []
    for branch in sorted(branches, key=lambda key: (key.startswith("ungated"), key)):
        values = branches[branch]
        clock_total = values["gate mW"] + values["tree mW"] + values["flop clock pins mW"]
        rows.append([branch] + [mw(values[column]) if column.endswith("mW") else values[column] for column in columns]
                    + [mw(clock_total)])
        for column in columns:
            records.append((name, "branch", branch, column, values[column]))
    table(f"{name} clock network by gated branch (mW; the last column is gate, tree and flop clock pins)",
          ["branch"] + columns + ["clocking mW"], rows)

    flop_listed = sum(power_of[node["instance"]] for node in tree.values() if node["role"] == "flop")
    print(f"\n{name} flops: {mw(flop_listed)} mW in instances.tsv, {mw(flop_full)} mW in the trace's own power run "
          f"({flop_full - flop_listed:+.3f}), {mw(flop_clock)} mW of it on the clock pins with data held")
    print(f"{name} clock network with flop clock pins: "
          f"{mw(group_power['clock'] + flop_clock)} mW of {mw(total)} mW")
    records.append((name, "flops", "clock pins", "mW", flop_clock))
    records.append((name, "total", "sum", "mW", total))

    difference = total - figures["power_mw"]
    print(f"{name} sum {mw(total)} mW, sign-off power_mw {mw(figures['power_mw'])} mW, difference {difference:+.4f} mW")
    if abs(difference) > TOTAL_TOLERANCE_MW:
        failures.append(f"sum is {difference:+.3f} mW off power_mw")
    if abs(flop_full - flop_listed) > GROUP_TOLERANCE_MW:
        failures.append(f"the trace's flop power is {flop_full - flop_listed:+.3f} mW off instances.tsv")
    if failures:
        raise Failure("; ".join(failures))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+", metavar="[NAME=]FOLDER",
                        help="output folder of a sign-off run with the power check, NAME labels its rows")
    parser.add_argument("--tsv", default="power_breakdown.tsv")
    parser.add_argument("--work", help="folder for the clock traces (default: a new temporary one)")
    parser.add_argument("--clock-port", default="clk")
    arguments = parser.parse_args()
    work = arguments.work or tempfile.mkdtemp(prefix="breakdown.")
    os.makedirs(work, exist_ok=True)

    records, totals, failed = [], {}, []
    for entry in arguments.folders:
        name, _, folder = entry.rpartition("=")
        folder = os.path.abspath(folder)
        name = name or os.path.basename(folder)
        try:
            totals[name] = breakdown(name, folder, work, arguments.clock_port, records)
        except (Failure, OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {name}: {error}")
            failed.append(name)

    with open(arguments.tsv, "w") as output:
        output.write("run\ttable\trow\tcolumn\tvalue\n")
        for run, kind, row, column, value in records:
            output.write(f"{run}\t{kind}\t{row}\t{column}\t{value:.6f}\n")
    if totals:
        print("\n" + "\n".join(f"{name} {mw(value)} mW" for name, value in sorted(totals.items(), key=lambda item: -item[1])))
    print(f"{len(totals)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
