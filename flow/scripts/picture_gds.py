#!/usr/bin/env python3
# Layout picture from a GDS, drawn by KLayout in batch mode

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

SOLID, HOLLOW, SPARSE_DOTS = 0, 1, 3
BACKGROUND = 0x0a0c10

# IHP SG13G2 layers, drawn in this order, so the last is on top: layer, fill
# colour, frame colour, dither pattern, frame width. TopMetal2 holds only the
# top's power straps, which cross the whole die and hide the partitions, so
# it is left out.
CELL_LAYERS = [
    ("1/0", 0x34466a, 0x34466a, SOLID, 0),
]
ROW_LAYERS = [
    ("189/4", 0, 0x56688c, HOLLOW, 1),
]
ROUTING_LAYERS = [
    ("10/0", 0x4a78ff, 0x4a78ff, SPARSE_DOTS, 0),
    ("30/0", 0xff5a5a, 0xff5a5a, SPARSE_DOTS, 0),
    ("50/0", 0x6ee06e, 0x6ee06e, SPARSE_DOTS, 0),
    ("67/0", 0xe8d84a, 0xe8d84a, SPARSE_DOTS, 0),
]
POWER_LAYERS = [
    ("126/0", 0x6e6758, 0x6e6758, HOLLOW, 1),
]
PIN_LAYERS = [(8, 2), (10, 2), (30, 2), (50, 2), (67, 2)]
PIN_TEXT_DATATYPE = 25
ACTIVE_LAYER = (1, 0)
SRAM_LAYER = (25, 0)

# Picture-only layers
BLOCK_OUTLINE = (1000, 0)
MEMORY_OUTLINE = (1000, 1)
LABEL_BACK = (1000, 2)
LABEL_TEXT = (1000, 3)
MEMORY_ARRAY = (1000, 4)
PIN_MARK = (1000, 5)

# Instances at least this large (um, both sides) are macros. They are
# checked for content, outlined and labelled.
MACRO_SIZE = 100.0

# Label sizes in pixels, and the advance of the stroke font per character
# as a fraction of its size
LABEL_PIXELS = 18
LABEL_MINIMUM_PIXELS = 12
PIN_NAME_PIXELS = 12
PIN_MARK_PIXELS = (3, 8)
CHARACTER_WIDTH = 0.86

# Window of the south-edge picture around the pins, in um
PIN_EDGE_MARGIN = 25.0
PIN_EDGE_HEIGHT = 120.0

# Each pixel is drawn from 3 x 3 samples, which smooths the dither patterns
# and the text.
OVERSAMPLING = 3

_large_children = {}


def large_children(cell):
    if cell.cell_index() not in _large_children:
        found = []
        for instance in cell.each_inst():
            box = instance.dbbox()
            if box.width() >= MACRO_SIZE and box.height() >= MACRO_SIZE:
                found.append(instance)
        _large_children[cell.cell_index()] = found
    return _large_children[cell.cell_index()]


def macro_instances(cell, transformation=db.DCplxTrans(), depth=2):
    """Macros below cell to the given depth, with their placement in cell's coordinates."""
    found = []
    for instance in large_children(cell):
        placement = transformation * instance.dcplx_trans
        found.append((instance, placement, depth))
        if depth > 1:
            found += macro_instances(instance.cell, placement, depth - 1)
    return found


def has_devices(layout, cell):
    active = layout.find_layer(*ACTIVE_LAYER)
    if active is None:
        return False
    return not db.RecursiveShapeIterator(layout, cell, active).at_end()


def missing_layouts(layout, top):
    """Cells without a layout of their own, placed in the top or in a block of macros."""
    missing = {}
    blocks = [instance.cell for instance, placement, depth in macro_instances(top, depth=1)
              if large_children(instance.cell)]
    # An empty cell has an empty box and so never counts as a macro, which
    # is why every cell placed at these levels is looked at.
    for parent in [top] + blocks:
        for index in parent.each_child_cell():
            child = layout.cell(index)
            if child.is_empty():
                missing[child.name] = child
    for instance, placement, depth in macro_instances(top):
        if not has_devices(layout, instance.cell):
            missing[instance.cell.name] = instance.cell
    return missing


def merge_layouts(layout, missing, paths):
    for path in paths:
        source = db.Layout()
        source.read(path)
        for name in list(missing):
            source_cell = source.cell(name)
            if source_cell is None or not has_devices(source, source_cell):
                continue
            missing[name].clear()
            missing[name].copy_tree(source_cell)
            print(f"merged {name} from {path}")
            del missing[name]


def add_text(layout, cell, string, origin, size, rotation=0, centered=True):
    text = db.DText(string, db.DTrans(rotation, False, origin.x, origin.y), size, -1)
    text.valign = db.Text.VAlignCenter
    text.halign = db.Text.HAlignCenter if centered else db.Text.HAlignLeft
    cell.shapes(layout.layer(*LABEL_TEXT)).insert(text)
    length = CHARACTER_WIDTH * size * len(string)
    if centered:
        back = db.DBox(-length / 2, -size * 0.7, length / 2, size * 0.7)
    else:
        back = db.DBox(-size * 0.2, -size * 0.7, length, size * 0.7)
    place = db.DCplxTrans(1.0, 90.0 * rotation, False, origin.x, origin.y)
    cell.shapes(layout.layer(*LABEL_BACK)).insert(back.transformed(place))


def instance_label(instance, width, pixel):
    """The instance name, shortened from the front until it fits the width."""
    name = instance.property(1)
    if name is None:
        return instance.cell.name, LABEL_PIXELS * pixel
    # Every memory wrapper names its macro u_macro, so the wrapper's name is
    # the one that tells the memories apart.
    parts = re.split(r"(?<=[./])", re.sub(r"[./]u_macro$", "", str(name)))
    for first in range(len(parts)):
        label = "".join(parts[first:])
        size = min(LABEL_PIXELS * pixel, 0.85 * width / (CHARACTER_WIDTH * len(label)))
        if size >= LABEL_MINIMUM_PIXELS * pixel:
            break
    return label, size


def outline_and_label(layout, top, pixel):
    sram = layout.find_layer(*SRAM_LAYER)
    arrays = {}
    for instance, placement, depth in macro_instances(top):
        macro = instance.cell
        box = macro.dbbox().transformed(placement)
        hierarchical = bool(large_children(macro))
        top.shapes(layout.layer(*(BLOCK_OUTLINE if hierarchical else MEMORY_OUTLINE))).insert(box)

        # The bit cells are far below a pixel and are not drawn at this
        # scale, so their marker layer is merged into the macro cell.
        if not hierarchical and sram is not None and macro.cell_index() not in arrays:
            region = db.Region(macro.begin_shapes_rec(sram)).merged()
            macro.shapes(layout.layer(*MEMORY_ARRAY)).insert(region)
            arrays[macro.cell_index()] = region.bbox().to_dtype(layout.dbu)

        # Only the top cell's own macros get a name. A memory's name goes on
        # the side away from its bit array, which stays in sight.
        if depth != 2:
            continue
        label, size = instance_label(instance, box.width(), pixel)
        center = box.center()
        array = arrays.get(macro.cell_index())
        if array is not None and not array.empty():
            array = array.transformed(placement)
            if array.center().y > center.y:
                periphery = db.DBox(box.left, box.bottom, box.right, array.bottom)
            else:
                periphery = db.DBox(box.left, array.top, box.right, box.top)
            if periphery.height() > 0:
                center = periphery.center()
                size = min(size, 0.9 * periphery.height())
        add_text(layout, top, label, center, size)


def mark_pins(layout, top, area, pixel):
    """Mark every signal pin of the top cell with a box a few pixels large."""
    count = 0
    marks = top.shapes(layout.layer(*PIN_MARK))
    for layer in PIN_LAYERS:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text() or not area.overlaps(shape.dbbox()):
                continue
            box = shape.dbbox()
            grow_x = max(0, PIN_MARK_PIXELS[0] * pixel - box.width()) / 2
            grow_y = max(0, PIN_MARK_PIXELS[1] * pixel - box.height()) / 2
            marks.insert(box.enlarged(grow_x, grow_y))
            count += 1
    return count


def pin_extent(layout, top):
    extent = db.DBox()
    for layer in PIN_LAYERS:
        index = layout.find_layer(*layer)
        if index is not None:
            extent += db.Region(top.shapes(index)).bbox().to_dtype(layout.dbu)
    return extent


def label_pins(layout, top, area, pixel):
    size = PIN_NAME_PIXELS * pixel
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != PIN_TEXT_DATATYPE or (info.layer, 2) not in PIN_LAYERS:
            continue
        for shape in top.shapes(layer_index).each():
            if not shape.is_text() or not area.contains(shape.text_dpos):
                continue
            lift = (PIN_MARK_PIXELS[1] + 2) * pixel
            origin = db.DPoint(shape.text_dpos.x, shape.text_dpos.y + lift)
            add_text(layout, top, shape.text_string, origin, size, rotation=1, centered=False)


def layer_node(source, fill, frame, dither, width):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    return node


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS layout as a PNG with KLayout.")
    parser.add_argument("gds", help="layout to draw")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--merge", action="append", default=[], metavar="GDS",
                        help="GDS that holds the layout of a macro the first file lacks")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window to draw in um, the whole cell by default")
    parser.add_argument("--layers", choices=["routing", "rows"], default="routing",
                        help="draw Metal2 to Metal5, or the cell outlines so that the rows show")
    parser.add_argument("--pins", action="store_true", help="mark the top cell's signal pins")
    parser.add_argument("--south-pins", action="store_true",
                        help="draw the south edge over the pins, with their names")
    parser.add_argument("--hide-cells", default=r"^sg13g2_(fill|decap)_",
                        help="cells left out of the picture (regular expression)")
    parser.add_argument("--fault", choices=["empty-macro"],
                        help="empty the largest macro after reading, to show the check failing")
    arguments = parser.parse_args()
    for path in [arguments.gds] + arguments.merge:
        if not os.path.isfile(path):
            sys.exit(f"FAIL no file {path}")

    start = time.time()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()

    if arguments.fault == "empty-macro":
        macros = [instance.cell for instance, placement, depth in macro_instances(top, depth=1)]
        if not macros:
            sys.exit("FAIL no macro to empty for the fault")
        largest = max(macros, key=lambda cell: cell.dbbox().area())
        largest.clear()
        _large_children.clear()
        print(f"fault: emptied {largest.name}")

    # Every macro must hold its own layout, not an abstract
    missing = missing_layouts(layout, top)
    if missing:
        merge_layouts(layout, missing, arguments.merge)
        _large_children.clear()
        missing = missing_layouts(layout, top)
    if missing:
        sys.exit(f"FAIL {arguments.gds} holds no layout for " + ", ".join(sorted(missing)))
    macros = collections.Counter(instance.cell.name
                                 for instance, placement, depth in macro_instances(top))
    found = ", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "no macros"
    print(f"{top.name}: {found}, every placed cell with its own layout")

    die = top.dbbox()
    if arguments.south_pins:
        pins = pin_extent(layout, top)
        if pins.empty():
            sys.exit(f"FAIL no signal pin on {top.name}")
        area = db.DBox(max(die.left, pins.left - PIN_EDGE_MARGIN), die.bottom,
                       min(die.right, pins.right + PIN_EDGE_MARGIN), die.bottom + PIN_EDGE_HEIGHT)
    elif arguments.area:
        area = db.DBox(*arguments.area)
    else:
        area = die
    height = max(1, round(arguments.width * area.height() / area.width()))
    pixel = area.width() / arguments.width
    top.shapes(layout.layer(*BLOCK_OUTLINE)).insert(die)
    outline_and_label(layout, top, pixel)

    show_pins = arguments.pins or arguments.south_pins
    if show_pins:
        pins = mark_pins(layout, top, area, pixel)
        if pins == 0:
            sys.exit(f"FAIL no pin of {top.name} in the drawn area")
        print(f"{pins} signal pins of {top.name} in the drawn area")
    if arguments.south_pins:
        label_pins(layout, top, area, pixel)

    # Filler cells make every row look full, so they are emptied to show
    # where the logic sits.
    hidden = re.compile(arguments.hide_cells)
    for cell in layout.each_cell():
        if hidden.search(cell.name):
            cell.clear()
    read_time = time.time() - start

    view = lay.LayoutView()
    view.set_config("drawing-workers", "2")
    view.set_config("background-color", "#%06x" % BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    middle = ROUTING_LAYERS if arguments.layers == "routing" else ROW_LAYERS
    for style in CELL_LAYERS + middle + POWER_LAYERS:
        view.insert_layer(view.end_layers(), layer_node(*style))
    picture_layers = [
        (MEMORY_ARRAY, 0xd9901f, 0xd9901f, SOLID, 0),
        (PIN_MARK, 0x40e0ff, 0x40e0ff, SOLID, 0),
        (BLOCK_OUTLINE, 0, 0xb8c0cc, HOLLOW, 1),
        (MEMORY_OUTLINE, 0, 0xf0a830, HOLLOW, 2),
        (LABEL_BACK, BACKGROUND, BACKGROUND, SOLID, 0),
        (LABEL_TEXT, 0xffffff, 0xffffff, SOLID, 1),
    ]
    for layer, fill, frame, dither, width in picture_layers:
        node = layer_node("%d/%d" % layer, fill, frame, dither, width)
        view.insert_layer(view.end_layers(), node)
    view.max_hier_levels = 50

    start = time.time()
    if os.path.exists(arguments.png):
        os.remove(arguments.png)
    view.save_image_with_options(arguments.png, arguments.width, height,
                                 0, OVERSAMPLING, 0, area, False)
    draw_time = time.time() - start
    if not os.path.isfile(arguments.png) or os.path.getsize(arguments.png) == 0:
        sys.exit(f"FAIL {arguments.png} was not written")
    print(f"wrote {arguments.png}, {arguments.width} x {height} px, "
          f"{os.path.getsize(arguments.png) // 1024} kB, "
          f"{read_time:.1f} s reading and {draw_time:.1f} s drawing")


if __name__ == "__main__":
    main()
