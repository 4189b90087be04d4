#!/usr/bin/env python3
"""Bad inputs for the bus checks: a changed table entry, a bypassed station
register and a station net without parasitics."""

import argparse
import pathlib
import re
import sys


def changed_table(source, target, bus):
    """The bus plan with one more cycle on the given bus in 'Long buses'."""
    lines = source.read_text().splitlines(keepends=True)
    start = next(i for i, line in enumerate(lines) if line.strip() == ".. list-table:: Long buses")
    header = []
    row = None
    cell = -1
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("   * - "):
            row = line[7:].strip()
            cell = 0
            if not header:
                header.append(row)
            continue
        if line.startswith("     - "):
            cell += 1
            text = line[7:].strip()
            if row == "Bus":
                header.append(text)
            elif row == bus and header[cell].startswith("Cycles"):
                lines[index] = f"     - {int(text) + 1}\n"
                target.write_text("".join(lines))
                return f"{bus}: {text} cycles made {int(text) + 1}"
    raise ValueError(f"no row '{bus}' with a Cycles cell in 'Long buses'")


def bypassed(source, target, instance):
    """The netlist with the register's data net wired to every load of its
    output, so that the register no longer stands on the path."""
    text = source.read_text()
    match = re.search(r"\s" + re.escape("\\" + instance) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"no instance {instance} in {source}")
    pins = dict(re.findall(r"\.(\w+)\(\s*(\S+)\s*\)", match.group(1)))
    data = pins["D"]
    output = pins["Q"]
    # Escaped names end at a space, plain names at a word boundary.
    if output.startswith("\\"):
        token = re.compile(re.escape(output) + r"(?= )")
    else:
        token = re.compile(r"(?<![\w/\\.$])" + re.escape(output) + r"\b")
        data = data + " " if data.startswith("\\") else data
    lines = []
    for line in text.splitlines(keepends=True):
        if not line.lstrip().startswith(("wire", "input", "output")) and f".Q({output}" not in line:
            line = token.sub(lambda _: data, line)
        lines.append(line)
    target.write_text("".join(lines))
    return f"{instance}: loads of {output} moved to {data.strip()}"


def unannotated(source, target, net):
    """The SPEF without the parasitics of one net."""
    lines = source.read_text().splitlines(keepends=True)
    index = next((line.split()[0] for line in lines if line.startswith("*") and line.split()[1:] == [net]), None)
    if index is None:
        raise ValueError(f"no net {net} in the name map of {source}")
    kept = []
    dropping = False
    dropped = False
    for line in lines:
        if line.startswith(f"*D_NET {index} "):
            dropping = dropped = True
        if not dropping:
            kept.append(line)
        if dropping and line.startswith("*END"):
            dropping = False
    if not dropped:
        raise ValueError(f"no parasitics for {net} in {source}")
    target.write_text("".join(kept))
    return f"{net}: parasitics removed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["table", "bypass", "spef"])
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("name", help="bus, register instance or net")
    args = parser.parse_args()
    make = {"table": changed_table, "bypass": bypassed, "spef": unannotated}[args.kind]
    try:
        print(f"demo: {make(args.source, args.target, args.name)}")
    except (OSError, ValueError, StopIteration, KeyError) as error:
        print(f"FAIL demo input: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
