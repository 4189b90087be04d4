"""Merged GDS of the top level, with each cell taken once from its own source."""

import argparse
import sys

import klayout.db as db


def read(path, options=None):
    layout = db.Layout()
    if options is None:
        layout.read(path)
    else:
        layout.read(path, options)
    return layout


def shape_count(layout):
    return sum(cell.shapes(index).size() for cell in layout.each_cell()
               for index in layout.layer_indexes())


def same(layout, other, name, flags=0):
    # LayoutDiff counts a layer that only one side declares as a difference,
    # even where the cell has no shapes on it.
    for first, second in ((layout, other), (other, layout)):
        for info in first.layer_infos():
            if second.find_layer(info) is None:
                second.insert_layer(info)
    return db.LayoutDiff().compare(layout.cell(name), other.cell(name),
                                   flags | db.LayoutDiff.Silent)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--flow-gds", required=True,
                        help="the flow's merged GDS of the top, as signed off")
    parser.add_argument("--source", action="append", required=True,
                        help="GDS of cells below the top, in order of precedence, last wins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Merge
    # ORFS reads every GDS into one layout and adds cells of the same name
    # together, so each cell that the partition's GDS shares with the kit's
    # (standard cells, the memory and its parts) holds its shapes twice. We
    # keep the top cell and replace every other cell by its source's.
    layout = read(args.flow_gds)
    if layout.cell(args.top) is None:
        print(f"FAIL {args.flow_gds} has no cell {args.top}")
        return 1
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for source in args.source:
        layout.read(source, overwrite)
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            layout.delete_cell_rec(cell.cell_index())
    # Without the date in its header, the same inputs give the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)

    failures = []
    merged = read(args.out)
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, not {args.top} alone")

    # Every cell from a source as in that source
    checked = 0
    for source in args.source:
        library = read(source)
        for cell in library.top_cells():
            if merged.cell(cell.name) is None:
                continue
            checked += 1
            if not same(merged, library, cell.name):
                failures.append(f"{cell.name} or a cell below it differs from {source}")

    # Same geometry as the flow's GDS, which sign-off's DRC and LVS checked,
    # apart from the repeated shapes
    flow = read(args.flow_gds)
    if not same(merged, flow, args.top, db.LayoutDiff.IgnoreDuplicates):
        failures.append(f"{args.top} differs from {args.flow_gds} by more than repeated shapes")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"MERGE {args.top} cells {merged.cells()} checked_against_sources {checked} "
          f"shapes {shape_count(merged)} flow_shapes {shape_count(flow)} failures {len(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
