#!/usr/bin/env python3
"""Per-layer wire capacitance of a routed design on sign-off's extraction.

    layer_rc_fit.py DEF SPEF

Reads the routed wires of every net from DEF and its total capacitance from
the SPEF that sign-off's parasitics step wrote for it, and prints per layer
the capacitance per micron: a least-squares fit over all nets of at least
20 um with a constant per net (the pin and via stacks), and the quartiles of
the nets that run at least 95% on one layer. The SPEF's C_UNIT is applied,
so the figures are in fF/um, and can be set against the flow's layer values
(flow/viterbo_rx/layer_rc.tcl gives the figures of run T13).
"""
import collections
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def def_lengths(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.find("\nNETS "), text.find("END NETS")
    if start < 0 or end < 0:
        sys.exit(f"layer_rc_fit.py: no NETS section in {path}")
    nets = {}
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1].replace("\\", "")
        length = collections.Counter()
        for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
        nets[name] = length
    return nets


def spef_caps(path):
    names, caps, unit = {}, {}, None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, scale = line.split()[1:3]
            unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
        elif re.match(r"\*\d+ ", line) and not caps:
            key, name = line.split(None, 1)
            names[key] = name.strip()
        elif line.startswith("*D_NET"):
            _, key, cap = line.split()[:3]
            caps[names.get(key, key).replace("\\", "")] = float(cap)
    if unit is None or not caps:
        sys.exit(f"layer_rc_fit.py: no C_UNIT or no nets in {path}")
    return {name: cap * unit for name, cap in caps.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths, caps = def_lengths(sys.argv[1]), spef_caps(sys.argv[2])
    rows, values = [], []
    for name, length in lengths.items():
        if name in caps and sum(length.values()) >= 20:
            rows.append([length[layer] for layer in LAYERS])
            values.append(caps[name])
    if len(rows) < 100:
        sys.exit(f"layer_rc_fit.py: only {len(rows)} nets matched between DEF and SPEF")
    x, y = np.array(rows), np.array(values)
    print(f"nets: {len(x)}")
    fit = np.linalg.lstsq(np.hstack([x, np.ones((len(x), 1))]), y, rcond=None)[0]
    for k, layer in enumerate(LAYERS):
        alone = x[:, k] >= 0.95 * x.sum(1)
        line = f"{layer:10s} length {x[:, k].sum():10.0f} um  fit {fit[k]:.4f} fF/um"
        if alone.sum() >= 20:
            quartiles = np.percentile(y[alone] / x[alone].sum(1), [25, 50, 75])
            line += f"  alone {alone.sum()} nets, quartiles " + " ".join(f"{q:.4f}" for q in quartiles)
        print(line)
    print(f"per net    fit {fit[-1]:.2f} fF")


if __name__ == "__main__":
    main()
