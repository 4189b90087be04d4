#!/usr/bin/env python3
"""Bus widths and cycle counts of the bus plan's table against the netlist walk."""

import argparse
import collections
import pathlib
import re
import sys

TABLE = "Long buses"
PAIRS = "abcd"


def read_table(path):
    """Rows of the list-table named TABLE, each a list of cell texts."""
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == f".. list-table:: {TABLE}"]
    if len(starts) != 1:
        raise ValueError(f"{path}: {len(starts)} tables named '{TABLE}'")
    rows = []
    for line in lines[starts[0] + 1:]:
        if not line.strip() or re.match(r"^\s+:\w[\w-]*:", line):
            continue
        if not line.startswith("   "):
            break
        row = re.match(r"^   \* - (.*)$", line)
        cell = re.match(r"^     - (.*)$", line)
        more = re.match(r"^       (\S.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif more and rows:
            rows[-1][-1] += " " + more.group(1).strip()
        else:
            raise ValueError(f"{path}: unparsed line in '{TABLE}': {line}")
    if len(rows) < 2:
        raise ValueError(f"{path}: '{TABLE}' has no rows")
    header = rows[0]
    for row in rows[1:]:
        if len(row) != len(header):
            raise ValueError(f"{path}: row '{row[0]}' has {len(row)} cells, the header {len(header)}")
    return header, rows[1:]


def expected(path):
    header, rows = read_table(path)
    try:
        bus_column = header.index("Bus")
        width_column = next(i for i, name in enumerate(header) if name.startswith("Width"))
        cycle_column = next(i for i, name in enumerate(header) if name.startswith("Cycles"))
    except (ValueError, StopIteration):
        raise ValueError(f"{path}: '{TABLE}' needs the columns Bus, Width and Cycles, has {header}")
    table = {}
    for row in rows:
        width = re.match(r"^(\d+)\b", row[width_column])
        cycles = re.fullmatch(r"\d+", row[cycle_column])
        if not width or not cycles:
            raise ValueError(f"{path}: row '{row[bus_column]}' has no whole number of bits or cycles")
        table[row[bus_column]] = (int(width.group(1)), int(cycles.group(0)))
    return table


def walked(path):
    """Cycle count of every partition pin from the walk's BIT lines."""
    bits = collections.defaultdict(lambda: collections.defaultdict(dict))
    done = False
    for line in path.read_text().splitlines():
        if line.startswith("BIT "):
            fields = line[4:].split("|")
            if len(fields) != 7 or fields[1] not in PAIRS or not fields[3].isdigit():
                raise ValueError(f"{path}: unparsed line: {line}")
            bus, pair, pin, cycles, outcome = fields[:5]
            bits[bus][pair][pin] = (int(cycles), outcome)
        elif line.startswith("BUS WALK DONE"):
            done = True
    if not done:
        raise ValueError(f"{path}: the walk did not finish")
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", type=pathlib.Path, default=pathlib.Path("doc/bus_plan.rst"))
    parser.add_argument("walk", type=pathlib.Path, help="output of cycles.tcl")
    args = parser.parse_args()

    try:
        table = expected(args.doc)
        bits = walked(args.walk)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("BUS CYCLES FAIL")
        return 1

    failures = []
    for bus in sorted(set(table) - set(bits)):
        failures.append(f"{bus}: in the table, not in the netlist walk")
    for bus in sorted(set(bits) - set(table)):
        failures.append(f"{bus}: in the netlist walk, not in the table")
    for bus in [bus for bus in table if bus in bits]:
        width, cycles = table[bus]
        for pair in PAIRS:
            pins = bits[bus].get(pair, {})
            counts = collections.Counter(count for count, _ in pins.values())
            tied = sum(1 for _, outcome in pins.values() if outcome == "tied")
            found = ", ".join(f"{count} cycles x{number}" for count, number in sorted(counts.items()))
            line = f"{bus} pair {pair}: {len(pins)} bits, {found or 'none'}" + (f", {tied} tied low" if tied else "")
            if len(pins) != width:
                failures.append(f"{line}, table has {width} bits")
            elif set(counts) != {cycles}:
                wrong = [pin for pin, (count, _) in pins.items() if count != cycles]
                failures.append(f"{line}, table has {cycles} cycles (e.g. {wrong[0]})")
            else:
                print(f"PASS {line}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"BUS CYCLES FAIL {len(failures)} mismatches")
        return 1
    print(f"BUS CYCLES PASS {len(table)} buses, four positions each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
