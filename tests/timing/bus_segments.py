#!/usr/bin/env python3
"""Table of the bus-station segment delays from bus_segments.tcl's reports."""

import argparse
import json
import pathlib
import re
import sys

PAIRS = "abcd"
BUSES = ["sample", "symbol", "request", "far_echo", "error", "decision", "rdata"]
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def segment(report, name):
    checks = [c for c in report.get("checks", []) if c.get("path_group") != "asynchronous"]
    if not checks:
        raise ValueError(f"{name}: no path")
    check = min(checks, key=lambda c: c["slack"])
    clock_path = check.get("source_clock_path")
    if not clock_path or "data_arrival_time" not in check:
        raise ValueError(f"{name}: path without its clock or data arrival")
    launch = clock_path[-1]["arrival"]
    points = check.get("source_path", [])
    length = sum(abs(b["x"] - a["x"]) + abs(b["y"] - a["y"]) for a, b in zip(points, points[1:])) * 1e6
    inner = {p["instance"] for p in points[1:-1] if p.get("instance")} - {points[0].get("instance"), points[-1].get("instance")}
    repeaters = {p["instance"] for p in points[1:-1]
                 if p.get("instance") in inner and REPEATER.match(p.get("cell", ""))}
    return {
        "length_um": length,
        "repeaters": len(repeaters),
        "logic": len(inner) - len(repeaters),
        "from": check["startpoint"],
        "to": check["endpoint"],
        "delay_ns": (check["data_arrival_time"] - launch) * 1e9,
        "slack_ns": check["slack"] * 1e9,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir", type=pathlib.Path)
    args = parser.parse_args()

    failures = []
    rows = []
    for bus in BUSES:
        for pair in PAIRS:
            try:
                reports = {side: json.loads((args.report_dir / f"{pair}_{bus}_{side}.json").read_text())
                           for side in ("into", "out_of")}
                into = segment(reports["into"], f"{pair}_{bus} into")
                out_of = segment(reports["out_of"], f"{pair}_{bus} out of")
            except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
                failures.append(f"{pair}_{bus}: {error}")
                continue
            rows.append((bus, pair, into, out_of))

    print(f"{'bus':10} {'pair':4} {'into ns':>8} {'slack':>6} {'um':>6} {'rep':>4} "
          f"{'out ns':>8} {'slack':>6} {'um':>6} {'rep':>4}")
    for bus, pair, into, out_of in rows:
        print(f"{bus:10} {pair:4} {into['delay_ns']:8.2f} {into['slack_ns']:6.2f} "
              f"{into['length_um']:6.0f} {into['repeaters']:4d} "
              f"{out_of['delay_ns']:8.2f} {out_of['slack_ns']:6.2f} "
              f"{out_of['length_um']:6.0f} {out_of['repeaters']:4d}")
    for failure in failures:
        print(f"FAIL {failure}")
    negative = [r for r in rows if min(r[2]["slack_ns"], r[3]["slack_ns"]) < 0]
    for bus, pair, into, out_of in negative:
        print(f"FAIL {pair}_{bus}: negative slack")
    if failures or negative or len(rows) != len(PAIRS) * len(BUSES):
        print("BUS SEGMENTS FAIL")
        return 1
    print(f"BUS SEGMENTS PASS {len(rows)} stations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
