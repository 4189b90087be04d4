# Prepares one level's GDS for the extra-rule check (tests/drc/extra_rules.sh):
# the named cells are left empty (no shapes, no instances; their placements
# stay), and the top cell is cut into SLICES upright slices, each widened by
# BORDER um on both sides, so that each slice can be checked on its own.
# A marker counts only in the slice whose own width (without the border) it
# touches; the border holds every shape within BORDER um of the slice, more
# than the reach of any of the kit's extra rules that relate shapes (the
# latch-up tie distance of 20 um is the largest).
#
# Run with the klayout Python module:
#   python3 prepare_gds.py IN.gds OUTDIR TOP SLICES BORDER_UM [CELL...]
# It writes OUTDIR/slice_K.gds, OUTDIR/slices.txt, a line per slice:
# "K TOPCELL X0 X1" with the slice's own x range in um, and
# OUTDIR/emptied.txt, a line per placement of an emptied cell in the top
# cell: "CELL X0 Y0 X1 Y1" in um.
import sys

import klayout.db as db


def main(argv):
    if len(argv) < 5:
        print("FAIL usage: prepare_gds.py IN.gds OUTDIR TOP SLICES BORDER_UM [CELL...]")
        return 1
    source, folder, top_name = argv[0], argv[1], argv[2]
    slices, border = int(argv[3]), float(argv[4])
    names = argv[5:]
    if slices < 1 or border < 0:
        print(f"FAIL bad slice count {slices} or border {border}")
        return 1
    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        print(f"FAIL {source}: top cells {tops}, expected [{top_name}]")
        return 1
    top = layout.top_cell()
    # the outlines of the emptied cells' placements in the top cell, in um,
    # taken before they are emptied
    outlines = []
    for instance in top.each_inst():
        if instance.cell.name in names:
            box = instance.dbbox()
            outlines.append(f"{instance.cell.name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    # the nearest other placement with devices (Activ, 1/0) in the top cell
    # to each emptied one: front-end shapes of the emptied cell and of the
    # rest can relate only across that gap
    activ = layout.find_layer(1, 0)
    emptied = [instance.bbox() for instance in top.each_inst() if instance.cell.name in names]
    for box in emptied:
        gap = None
        for instance in top.each_inst():
            other = instance.bbox()
            if (instance.cell.name in names or activ is None
                    or instance.cell.dbbox_per_layer(activ).empty()):
                continue
            dx = max(box.left - other.right, other.left - box.right, 0)
            dy = max(box.bottom - other.top, other.bottom - box.top, 0)
            distance = (dx * dx + dy * dy) ** 0.5
            gap = distance if gap is None else min(gap, distance)
        if gap is not None:
            print(f"nearest cell with devices to the emptied placement at {box.to_dtype(layout.dbu)}: {gap * layout.dbu:.2f} um")
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            print(f"FAIL {source}: no cell {name}")
            return 1
        placed = sum(1 for _ in cell.each_parent_inst())
        if placed == 0:
            print(f"FAIL {source}: cell {name} is not placed")
            return 1
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        children = sum(1 for _ in cell.each_inst())
        cell.clear()
        print(f"emptied {name}: {placed} placements, {shapes} shapes, {children} instances")
    layout.cleanup()

    bbox = top.bbox()
    dbu = layout.dbu
    margin = int(round(border / dbu))
    edges = [bbox.left + (bbox.width() * k) // slices for k in range(slices + 1)]
    lines = []
    for k in range(slices):
        x0, x1 = edges[k], edges[k + 1]
        path = f"{folder}/slice_{k}.gds"
        if slices == 1:
            layout.write(path)
            cell_name = top_name
        else:
            box = db.Box(x0 - margin, bbox.bottom, x1 + margin, bbox.top)
            clipped = layout.cell(layout.clip(top.cell_index(), box))
            cell_name = f"{top_name}_slice_{k}"
            clipped.name = cell_name
            options = db.SaveLayoutOptions()
            options.select_cell(clipped.cell_index())
            layout.write(path, options)
        lines.append(f"{k} {cell_name} {x0 * dbu:.3f} {x1 * dbu:.3f}")
        print(f"slice {k}: x {x0 * dbu:.3f} to {x1 * dbu:.3f} um, border {border} um, {path}")
    with open(f"{folder}/slices.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(f"{folder}/emptied.txt", "w") as handle:
        handle.write("".join(line + "\n" for line in outlines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
