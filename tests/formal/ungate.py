#!/usr/bin/env python3
"""Copy of an RTL file with each clock gate taken as the enable it stands for.

Every register block on a gate's output is moved to the gate's input clock
and holds unless the gate's enable or test enable is high, which is what the
latch-based gate does at each rising edge. The equivalence proof then sees a
single clock.
"""
import re
import sys

GATE = re.compile(
    r"clock_gate\s+(\w+)\s*\(\s*\.clk\((\w+)\),\s*\.enable\((.*?)\),\s*"
    r"\.test_enable\((\w+)\),\s*\.gated_clk\((\w+)\)\s*\);",
    re.S,
)

source = open(sys.argv[1]).read()

for name, clock, enable, test_enable, gated in GATE.findall(source):
    block = re.compile(
        r"always_ff @\(posedge " + gated + r" or negedge reset_n\) begin\n"
        r"( +)if \(!reset_n\) begin\n(.*?)\n\1end else",
        re.S,
    )

    def held(found):
        pad = found.group(1)
        return (f"always_ff @(posedge {clock} or negedge reset_n) begin\n"
                f"{pad}if (!reset_n) begin\n{found.group(2)}\n"
                f"{pad}end else if (!(({enable}) || {test_enable})) begin\n"
                f"{pad}end else")

    source, count = block.subn(held, source)
    if count == 0:
        sys.exit(f"ungate.py: no register block on {gated} of {name}")

source, gates = GATE.subn("", source)
if "clock_gate" in source or re.search(r"posedge \w+_clk\b", source):
    sys.exit(f"ungate.py: a gate or gated block is left in {sys.argv[1]}")
print(source, end="")
