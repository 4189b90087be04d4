#!/usr/bin/env python3
"""List the design's registers that hold X or Z in a one-time VCD snapshot."""

import sys

# kit models behind the wrappers, whose own state is not the design's
KIT_SCOPES = {"u_macro", "u_cell"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unknown_registers.py SNAPSHOT.vcd")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        sys.exit(f"cannot read the snapshot: {error}")

    # header: scopes and variables
    scopes = []
    variables = {}
    body = None
    for number, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scopes.append(fields[2])
        elif fields[0] == "$upscope":
            scopes.pop()
        elif fields[0] == "$var":
            if fields[1] == "reg" and not KIT_SCOPES.intersection(scopes):
                name = ".".join(scopes[1:] + [fields[4]])
                variables.setdefault(fields[3], []).append(name)
        elif fields[0] == "$dumpvars":
            body = number + 1
            break
    if body is None or not variables:
        sys.exit("the snapshot has no $dumpvars section or no registers")

    # values at the snapshot
    values = {}
    for line in lines[body:]:
        if not line or line.startswith("$end"):
            continue
        if line.startswith("#"):
            break
        if line[0] in "bB":
            value, code = line[1:].split()
        elif line[0] in "rR":
            continue
        elif line[0] in "01xzXZ":
            value, code = line[0], line[1:]
        else:
            sys.exit(f"unparsed snapshot line: {line}")
        values[code] = value.lower()

    missing = [code for code in variables if code not in values]
    if missing:
        sys.exit(f"{len(missing)} registers have no value in the snapshot")

    unknown = sorted(name for code, names in variables.items()
                     if "x" in values[code] or "z" in values[code] for name in names)
    for name in unknown:
        print(f"UNKNOWN {name}")
    print(f"REGISTERS {sum(len(names) for names in variables.values())} unknown {len(unknown)}")


if __name__ == "__main__":
    main()
