#!/usr/bin/env python3
"""Routes of the long buses by bus, position and leg, from routes.tcl's hops."""

import argparse
import collections
import csv
import pathlib
import re
import statistics
import sys

PAIRS = "abcd"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LEGS = {
    "sample": ("end", "pin"),
    "symbol": ("end", "pin"),
    "request": ("end", "pin"),
    "far_echo": ("end", "pin"),
    "error": ("pin", "end"),
    "decision": ("pin", "end"),
    "rdata": ("pin", "end"),
    "scan_in": ("port",),
    "scan_out": ("port",),
}
REPEATER = re.compile(r"sg13g2_buf_")
DELAY_CELL = re.compile(r"sg13g2_dlygate")
TIE = re.compile(r"sg13g2_tie")


def read_runs(path):
    """Hops of every run, by (bus, pair, leg) and then by bit, in order."""
    runs = collections.defaultdict(dict)
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        needed = {"bus", "pair", "bit", "leg", "hop", "cell", "net", "net_wire_um", "net_loads", "length_um", *LAYERS}
        missing = needed - set(reader.fieldnames or [])
        if missing:
            raise ValueError(f"{path}: no column {', '.join(sorted(missing))}")
        for row in reader:
            runs[(row["bus"], row["pair"], row["leg"])].setdefault(row["bit"], []).append(row)
    for bits in runs.values():
        for hops in bits.values():
            hops.sort(key=lambda row: int(row["hop"]))
    return runs


def summary(bits):
    """One leg of one bus at one position, over its bits."""
    lengths = []
    layers = collections.Counter()
    repeaters = []
    delay_cells = []
    logic_cells = []
    cells = collections.Counter()
    intervals = []
    longest_hops = []
    constant = 0
    for hops in bits.values():
        if TIE.match(hops[0]["cell"]):
            constant += 1
            continue
        inner = [hop["cell"] for hop in hops[1:]]
        lengths.append(sum(float(hop["length_um"]) for hop in hops))
        for hop in hops:
            for layer in LAYERS:
                layers[layer] += float(hop[layer])
        count = sum(1 for cell in inner if REPEATER.match(cell))
        repeaters.append(count)
        delay_cells.append(sum(1 for cell in inner if DELAY_CELL.match(cell)))
        logic_cells.append(len(inner) - count - delay_cells[-1])
        cells.update(cell.removeprefix("sg13g2_") for cell in inner if REPEATER.match(cell))
        intervals.append(lengths[-1] / (count + 1))
        longest_hops.append(max(float(hop["length_um"]) for hop in hops))
    if not lengths:
        raise ValueError("every bit is constant")
    wire = sum(layers.values())
    return {
        "bits": len(bits),
        "constant": constant,
        "mean_um": statistics.mean(lengths),
        "max_um": max(lengths),
        "layers": {layer: 100 * layers[layer] / wire for layer in LAYERS if wire and layers[layer]},
        "repeaters": (min(repeaters), max(repeaters)),
        "cells": dict(cells.most_common()),
        "delay_cells": max(delay_cells),
        "logic_cells": max(logic_cells),
        "interval_um": statistics.mean(intervals),
        "longest_hop_um": max(longest_hops),
    }


def read_spef(path, nets):
    """Total capacitance (fF) and summed resistance (ohm) of the named nets."""
    names = {}
    units = {"C": 1.0, "R": 1.0}
    scale = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}
    found = {}
    net = None
    section = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*C_UNIT", "*R_UNIT"):
                units[fields[0][1]] = float(fields[1]) * scale[fields[2].upper()]
            elif len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1])
                net = name if name in nets else None
                if net:
                    found[net] = [float(fields[2]) * units["C"], 0.0]
            elif fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif fields[0] == "*END":
                net = None
            elif net and section == "*RES" and len(fields) == 4:
                found[net][1] += float(fields[3]) * units["R"]
    return found


def extracted_rc(runs, spef):
    """Sign-off's wire RC per um on the long single-load hops, by main layer."""
    hops = {}
    for bits in runs.values():
        for run in bits.values():
            for hop in run:
                wire = float(hop["net_wire_um"])
                if wire >= 500 and hop["net_loads"] == "1":
                    main = max(("Metal3", "Metal5"), key=lambda layer: float(hop[layer]))
                    share = float(hop[main]) / float(hop["length_um"])
                    hops[hop["net"]] = (wire, main if share >= 0.8 else "mixed")
    values = read_spef(spef, set(hops))
    missing = set(hops) - set(values)
    if missing:
        raise ValueError(f"{spef}: no parasitics for {len(missing)} bus nets, e.g. {sorted(missing)[0]}")
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for net, (wire, group) in hops.items():
        capacitance, resistance = values[net]
        for key in (group, "all"):
            totals[key][0] += 1
            totals[key][1] += wire
            totals[key][2] += capacitance
            totals[key][3] += resistance
    return totals


def layer_text(shares):
    ordered = sorted(shares.items(), key=lambda item: -item[1])
    return " ".join(f"{layer.replace('Metal', 'M').replace('TopM', 'TM')}:{share:.0f}" for layer, share in ordered if share >= 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hops", type=pathlib.Path, help="hops.csv of routes.tcl")
    parser.add_argument("--csv", type=pathlib.Path, help="summary table to write")
    parser.add_argument("--spef", type=pathlib.Path, help="extraction to take the wire RC from")
    args = parser.parse_args()

    try:
        runs = read_runs(args.hops)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    rows = []
    for bus, legs in LEGS.items():
        for pair in PAIRS:
            for leg in legs:
                bits = runs.get((bus, pair, leg))
                if not bits:
                    failures.append(f"{bus} {pair} {leg}: no runs")
                    continue
                try:
                    rows.append((bus, pair, leg, summary(bits)))
                except (ValueError, KeyError) as error:
                    failures.append(f"{bus} {pair} {leg}: {error}")

    print(f"{'bus':9} {'pair':4} {'leg':4} {'bits':>4} {'mean um':>8} {'max um':>7} {'rep':>5} "
          f"{'interval':>8} {'hop max':>7} {'dly':>3} {'logic':>5}  layers %, repeaters")
    for bus, pair, leg, row in rows:
        low, high = row["repeaters"]
        repeaters = f"{low}" if low == high else f"{low}-{high}"
        cells = " ".join(f"{cell}x{count}" for cell, count in row["cells"].items())
        constant = f" ({row['constant']} tied)" if row["constant"] else ""
        print(f"{bus:9} {pair:4} {leg:4} {row['bits']:4d} {row['mean_um']:8.0f} {row['max_um']:7.0f} {repeaters:>5} "
              f"{row['interval_um']:8.0f} {row['longest_hop_um']:7.0f} {row['delay_cells']:3d} {row['logic_cells']:5d}  {layer_text(row['layers'])}  {cells}{constant}")

    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["bus", "pair", "leg", "bits", "constant_bits", "mean_um", "max_um",
                             "repeaters_min", "repeaters_max", "repeater_cells", "interval_um",
                             "longest_hop_um", "delay_cells", "logic_cells"] + [f"{layer}_percent" for layer in LAYERS])
            for bus, pair, leg, row in rows:
                writer.writerow([bus, pair, leg, row["bits"], row["constant"], f"{row['mean_um']:.0f}",
                                 f"{row['max_um']:.0f}", *row["repeaters"],
                                 " ".join(f"{cell}x{count}" for cell, count in row["cells"].items()),
                                 f"{row['interval_um']:.0f}", f"{row['longest_hop_um']:.0f}",
                                 row["delay_cells"], row["logic_cells"]]
                                + [f"{row['layers'].get(layer, 0.0):.1f}" for layer in LAYERS])

    if args.spef:
        try:
            totals = extracted_rc(runs, args.spef)
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"extracted RC: {error}")
            totals = {}
        for group in ("Metal3", "Metal5", "mixed", "all"):
            if group in totals:
                nets, wire, capacitance, resistance = totals[group]
                print(f"extracted {group:6}: {nets:4d} nets, {wire / 1000:6.1f} mm, "
                      f"{resistance / wire:.3f} ohm/um, {capacitance / wire:.4f} fF/um")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("BUS ROUTES FAIL")
        return 1
    print(f"BUS ROUTES PASS {len(rows)} legs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
