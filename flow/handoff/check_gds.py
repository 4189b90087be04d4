"""Read-back of a handed-off GDS against its LEF abstract."""

import argparse
import re
import sys

import klayout.db as db

SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;\s*$")


def lef_size(path, macro):
    sizes = []
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif words[:2] == ["END", macro]:
                inside = False
            elif inside and words[:1] == ["SIZE"]:
                match = SIZE.match(line)
                if not match:
                    raise ValueError(f"unparsed SIZE line in {path}: {line.strip()}")
                sizes.append((float(match.group(1)), float(match.group(2))))
    if len(sizes) != 1:
        raise ValueError(f"{path} gives {len(sizes)} sizes for {macro}")
    return sizes[0]


def placements(layout, top):
    """Flat count of every cell below the top."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return {layout.cell(index).name: count for index, count in counts.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="a hardened partition placed in the top")
    parser.add_argument("--expect", action="append", default=[], metavar="CELL=COUNT",
                        help="flat number of placements of a cell")
    args = parser.parse_args()

    failures = []
    try:
        width, height = lef_size(args.lef, args.top)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL {args.top}: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL {args.top}: top cells {tops}")
        return 1
    top = layout.cell(args.top)

    # Outline
    box = top.dbbox()
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or \
            abs(box.right - width) > 1e-6 or abs(box.top - height) > 1e-6:
        failures.append(f"outline {box} is not the abstract's 0 0 {width} {height}")

    # Cells
    # A cell of the kit or a partition that was never merged in stays empty.
    # The memory holds a few empty cells of its own, so only the cells placed
    # in the top and in the partitions are looked at.
    counts = placements(layout, top)
    empty = set()
    for parent in [args.top] + args.partition:
        cell = layout.cell(parent)
        if cell is None:
            failures.append(f"no cell {parent}")
            continue
        for index in cell.each_child_cell():
            if layout.cell(index).is_empty():
                empty.add(layout.cell(index).name)
    if empty:
        failures.append(f"{len(empty)} empty cells, e.g. {sorted(empty)[:3]}")
    for expectation in args.expect:
        name, _, number = expectation.partition("=")
        if counts.get(name, 0) != int(number):
            failures.append(f"{counts.get(name, 0)} placements of {name}, not {number}")

    for failure in failures:
        print(f"FAIL {args.top}: {failure}")
    found = " ".join(f"{expectation.partition('=')[0]} {counts.get(expectation.partition('=')[0], 0)}"
                     for expectation in args.expect)
    print(f"GDS {args.top} {'FAIL' if failures else 'PASS'} outline {box.width():.2f} x {box.height():.2f} "
          f"cells {len(counts)} {found}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
