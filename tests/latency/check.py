#!/usr/bin/env python3
"""Per-pair sample-to-phase latency and transmit arrival from the workload run."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

PAIRS = 4
FIELDS = ("sample_to_phase_cycles", "tx_to_phase_cycles", "tx_arrival_cycles")
LIMITS = "signoff/viterbo_rx.limits.toml"

PAIR_LINE = re.compile(r"PAIR ([0-9]+) ([a-z_]+) (-?[0-9]+)")
FIGURE_LINE = re.compile(r"FIGURE ([a-z_]+) (-?[0-9]+)")


class CheckError(Exception):
    pass


def goal(goals, figure):
    for entry in goals:
        if entry.get("figure") == figure and "max" in entry:
            return entry["max"]
    raise CheckError(f"{LIMITS} has no maximum for {figure}")


# Build the bench with Verilator against the RTL and the kit's models, and run the workload.
def run_bench(out):
    if shutil.which("verilator") is None:
        raise CheckError("no verilator on PATH")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    models = [
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
        os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    ]
    with open("designs/viterbo_rx.json") as handle:
        design = json.load(handle)
    sources = design["bench"]["files"] + design["files"] + models
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")

    os.makedirs(out, exist_ok=True)
    build_log = os.path.join(out, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "+define+FUNCTIONAL", "--top-module", design["bench"]["top"], "-Mdir", os.path.join(out, "obj"),
               "-o", "bench"] + sources
    with open(build_log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError(f"the bench did not build ({build_log})")

    run_log = os.path.join(out, "workload.log")
    period = design["clocks"][0]["period_ns"]
    with open(run_log, "w") as handle:
        try:
            subprocess.run([os.path.join(out, "obj", "bench"), "+test=workload", f"+period_ns={period}"],
                           stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the workload run did not finish ({run_log})")
    return run_log


# Every PAIR and FIGURE line must parse, and each pair's figure must come exactly once.
def read_log(lines):
    figures = {}
    pairs = {}
    passed = False
    for line in lines:
        if line.startswith("BENCH FAIL"):
            raise CheckError(f"the bench failed: {line}")
        if line == "BENCH PASS":
            passed = True
        elif line.startswith("PAIR "):
            match = PAIR_LINE.fullmatch(line)
            if not match or int(match.group(1)) >= PAIRS or match.group(2) not in FIELDS:
                raise CheckError(f"unparsed line: {line}")
            key = (int(match.group(1)), match.group(2))
            if key in pairs:
                raise CheckError(f"pair {key[0]} gives {key[1]} twice")
            pairs[key] = int(match.group(3))
        elif line.startswith("FIGURE "):
            match = FIGURE_LINE.fullmatch(line)
            if not match:
                raise CheckError(f"unparsed line: {line}")
            figures[match.group(1)] = int(match.group(2))
    if not passed:
        raise CheckError("the log has no BENCH PASS line")
    missing = [f"{pair} {field}" for pair in range(PAIRS) for field in FIELDS if (pair, field) not in pairs]
    if missing:
        raise CheckError(f"missing pair lines: {', '.join(missing)}")
    for figure in ("sample_to_phase_cycles", "tx_arrival_spread_cycles"):
        if figure not in figures:
            raise CheckError(f"missing FIGURE {figure}")
    return pairs, figures


def judge(lines, loop_limit, spread_limit, verbose):
    pairs, figures = read_log(lines)

    # each pair against the goals
    failures = []
    for pair in range(PAIRS):
        loop = pairs[(pair, "sample_to_phase_cycles")]
        if verbose:
            print(f"pair {pair}: sample to phase {loop} cycles, transmit to phase "
                  f"{pairs[(pair, 'tx_to_phase_cycles')]}, transmit arrival {pairs[(pair, 'tx_arrival_cycles')]}")
        if loop > loop_limit:
            failures.append(f"pair {pair} sample to phase {loop} cycles, limit {loop_limit}")
    arrivals = [pairs[(pair, "tx_arrival_cycles")] for pair in range(PAIRS)]
    spread = max(arrivals) - min(arrivals)
    if spread > spread_limit:
        failures.append(f"transmit arrival spread {spread} cycles ({arrivals}), limit {spread_limit}")

    # the figures that sign-off reads must agree with the pair lines
    largest = max(pairs[(pair, "sample_to_phase_cycles")] for pair in range(PAIRS))
    if figures["sample_to_phase_cycles"] != largest:
        failures.append(f"FIGURE sample_to_phase_cycles {figures['sample_to_phase_cycles']}, largest pair {largest}")
    through = [pairs[(pair, "tx_to_phase_cycles")] for pair in range(PAIRS)]
    if figures["tx_arrival_spread_cycles"] != max(through) - min(through):
        failures.append(f"FIGURE tx_arrival_spread_cycles {figures['tx_arrival_spread_cycles']}, "
                        f"pairs {max(through) - min(through)}")
    if failures:
        raise CheckError("; ".join(failures))
    return spread


# Three copies of a passing log, each with one fault, must all fail.
def demo(lines, loop_limit, spread_limit):
    late = [re.sub(r"^PAIR 3 sample_to_phase_cycles .*", f"PAIR 3 sample_to_phase_cycles {loop_limit + 1}", line)
            for line in lines]
    dropped = [line for line in lines if not line.startswith("PAIR 2 tx_arrival_cycles")]
    garbled = [line.replace("PAIR 1 tx_to_phase_cycles", "PAIR 1 tx_to_phase_cycles =") for line in lines]
    judge(lines, loop_limit, spread_limit, False)
    caught = 0
    for name, doctored in (("pair D one cycle over", late), ("a pair line missing", dropped),
                           ("an unparsed pair line", garbled)):
        if doctored == lines:
            raise CheckError(f"demo: the log has nothing to change for {name}")
        try:
            judge(doctored, loop_limit, spread_limit, False)
            print(f"  {name}: not caught")
        except CheckError as error:
            print(f"  {name}: caught ({error})")
            caught += 1
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", help="log of a workload run to read instead of running the bench")
    parser.add_argument("--out", default="build/latency", help="build folder for the bench")
    parser.add_argument("--demo-bad", action="store_true", help="pass only when doctored copies of the log fail")
    arguments = parser.parse_args()
    if arguments.log:
        arguments.log = os.path.abspath(arguments.log)
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

    try:
        with open(LIMITS, "rb") as handle:
            goals = tomllib.load(handle).get("goal", [])
        loop_limit = goal(goals, "bench_sample_to_phase_cycles")
        spread_limit = goal(goals, "bench_tx_arrival_spread_cycles")
        log = arguments.log if arguments.log else run_bench(arguments.out)
        with open(log) as handle:
            lines = handle.read().splitlines()

        if arguments.demo_bad:
            caught = demo(lines, loop_limit, spread_limit)
            if caught != 3:
                raise CheckError(f"demo: {3 - caught} of 3 doctored logs passed")
            print("LATENCY PASS demo: every doctored log failed")
            return

        spread = judge(lines, loop_limit, spread_limit, True)
    except (OSError, tomllib.TOMLDecodeError, CheckError) as error:
        print(f"LATENCY FAIL {error}")
        sys.exit(1)
    print(f"LATENCY PASS every pair within {loop_limit} cycles from sample to phase, transmit arrival spread {spread}")


if __name__ == "__main__":
    main()
