"""Markers of the strict antenna deck, and a layout that must give some.

    antenna_strict.py report REPORT.lyrdb [--top-odb ODB] [--partition-odb ODB]
    antenna_strict.py bad-layout OUT.gds
"""

import argparse
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# The sign-off allowance: a Metal rule's ratio up to 220 against its limit of
# 200 may stand. Every other rule has no allowance.
METAL_LIMIT = 200.0
METAL_ALLOWANCE = 220.0


def layer_table():
    """Layer numbers by name, from the kit's layer properties."""
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    layers = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if name and source and re.fullmatch(r"\d+/\d+", source):
            layers[name] = tuple(int(part) for part in source.split("/"))
    return layers


def bad_layout(out):
    import klayout.db as db

    layers = layer_table()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_demo")
    block = layout.create_cell("demo_block")

    def draw(cell, name, left, bottom, right, top_edge):
        number, datatype = layers[name + ".drawing"]
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(left, bottom, right, top_edge))

    # Block: two nMOS gates of 0.13 x 0.5 um, each poly contacted on the
    # field and brought up to a short Metal2 pin
    for x in (0.0, 20.0):
        draw(block, "Activ", x, 0.0, x + 1.0, 0.5)
        draw(block, "GatPoly", x + 0.435, -0.2, x + 0.565, 1.2)
        draw(block, "GatPoly", x + 0.36, 0.8, x + 0.64, 1.2)
        draw(block, "Cont", x + 0.42, 0.92, x + 0.58, 1.08)
        draw(block, "Metal1", x + 0.35, 0.85, x + 0.65, 2.0)
        draw(block, "Via1", x + 0.405, 1.6, x + 0.595, 1.79)
        draw(block, "Metal2", x + 0.35, 1.5, x + 0.65, 2.0)

    # Two placements of the block, and a Metal2 strip of 0.3 x 100 um on
    # each pin of the first only
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0.0, 0.0)))
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0.0, 200.0)))
    for x in (0.0, 20.0):
        draw(top, "Metal2", x + 0.35, 1.5, x + 0.65, 101.5)

    # An n+ diode of 1 um2 on the second pin that only Metal3 joins: the
    # kit's reading counts it for the whole net, the strict one only from
    # Metal3 on.
    draw(top, "Activ", 22.0, 99.0, 23.0, 100.0)
    draw(top, "Cont", 22.42, 99.42, 22.58, 99.58)
    draw(top, "Metal1", 22.35, 99.35, 22.65, 99.65)
    draw(top, "Via1", 22.405, 99.405, 22.595, 99.595)
    draw(top, "Metal2", 22.35, 99.35, 22.65, 99.65)
    for x in (20.405, 22.405):
        draw(top, "Via2", x, 99.405, x + 0.19, 99.595)
    draw(top, "Metal3", 20.35, 99.35, 22.65, 99.65)

    layout.write(out)
    print(f"wrote {out}")


# report

RATIO_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
NUMBER = r"-?\d+(?:\.\d*)?(?:e[-+]?\d+)?"


class ReportError(Exception):
    pass


def parse_trans(text):
    """A report's cell reference (e.g. 'r90 *1 36,0') as a matrix and an offset."""
    match = re.fullmatch(rf"\s*([rm])(\d+)\s+\*({NUMBER})\s+({NUMBER}),({NUMBER})\s*", text)
    if not match:
        raise ReportError(f"unread cell reference '{text}'")
    kind, angle, magnification, dx, dy = match.groups()
    angle = math.radians(float(angle))
    scale = float(magnification)
    if kind == "r":
        matrix = (math.cos(angle), -math.sin(angle), math.sin(angle), math.cos(angle))
    else:
        matrix = (math.cos(2 * angle), math.sin(2 * angle), math.sin(2 * angle), -math.cos(2 * angle))
    return tuple(scale * term for term in matrix), (float(dx), float(dy))


def compose(outer, inner):
    (a, b, c, d), (ox, oy) = outer
    (e, f, g, h), (ix, iy) = inner
    matrix = (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)
    return matrix, (a * ix + b * iy + ox, c * ix + d * iy + oy)


def apply(trans, x, y):
    (a, b, c, d), (ox, oy) = trans
    return a * x + b * y + ox, c * x + d * y + oy


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        raise ReportError(f"{path} is no report database")
    top = root.findtext("top-cell")
    categories = {}
    for node in root.iter("category"):
        categories[node.findtext("name")] = node.findtext("description") or ""
    if "Ant.b_Metal1" not in categories or root.find("items") is None:
        raise ReportError(f"{path} has no antenna rules or no item list")

    references = {}
    cells = root.find("cells")
    for node in cells if cells is not None else []:
        name = node.findtext("name")
        variant = node.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        references[key] = [(ref.findtext("parent"), parse_trans(ref.findtext("trans") or ""))
                           for ref in node.iter("ref")]

    markers = []
    for index, item in enumerate(root.find("items")):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = {}
        shape = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            tagged = re.fullmatch(r"\[#(\w+)\]\s+\w+:\s*(\S+)", text)
            if tagged:
                values[tagged.group(1)] = tagged.group(2)
            elif re.match(r"(polygon|box):", text):
                shape = [(float(x), float(y)) for x, y in re.findall(rf"({NUMBER}),({NUMBER})", text)]
        if category not in categories or not shape:
            raise ReportError(f"item {index} ({category or 'no category'}, {cell}) has no known rule or no shape")
        xs = [x for x, _ in shape]
        ys = [y for _, y in shape]
        markers.append({
            "rule": category,
            "description": categories[category],
            "cell": cell,
            "x": (min(xs) + max(xs)) / 2,
            "y": (min(ys) + max(ys)) / 2,
            "values": values,
        })
    return top, references, markers


def placements(cell, top, references, depth=0):
    """Transforms of a cell into the top cell, through the references that the report keeps."""
    if cell == top:
        return [((1.0, 0.0, 0.0, 1.0), (0.0, 0.0))]
    if depth > 20 or cell not in references:
        return []
    found = []
    for parent, trans in references[cell]:
        found += [compose(outer, trans) for outer in placements(parent, top, references, depth + 1)]
    return found


def judge(marker):
    """The marker's ratio, limit and verdict, or None for a ratio that can't be read."""
    rule = re.fullmatch(r"Ant\.([bdef])_(\w+)", marker["rule"])
    limit = re.search(rf"=\s*({NUMBER})\.?\s*$", marker["description"])
    if not rule or rule.group(2) not in RATIO_KEYS or not limit:
        return None
    try:
        ratio = float(marker["values"][RATIO_KEYS[rule.group(2)]])
    except (KeyError, ValueError):
        return None
    limit = float(limit.group(1))
    may_stand = rule.group(1) == "b" and limit == METAL_LIMIT and ratio <= METAL_ALLOWANCE
    return ratio, limit, may_stand


def report(arguments):
    try:
        top, references, markers = read_report(arguments.report)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    # A marker in the partition's cell holds in every placement of it, and
    # is looked up in the partition's own database.
    queries = []
    for marker in markers:
        paths = placements(marker["cell"], top, references)
        if marker["cell"] == arguments.partition_cell:
            queries.append({"block": "partition", "x": marker["x"], "y": marker["y"]})
        elif paths:
            x, y = apply(paths[0], marker["x"], marker["y"])
            queries.append({"block": "top", "x": x, "y": y})
        else:
            queries.append(None)
    names = lookup(arguments, queries)
    gate_pins = GatePins(arguments.layout)

    failed = 0
    gates = {}
    for marker, query, name in zip(markers, queries, names):
        where = f"({marker['x']:.3f}, {marker['y']:.3f}) in {marker['cell']}"
        if query and query["block"] == "top" and marker["cell"] != top:
            where += f", first placed at ({query['x']:.3f}, {query['y']:.3f})"
        net = f"  {describe(name, gate_pins)}" if name else ""
        gate = gates.setdefault((marker["cell"], round(marker["x"], 3), round(marker["y"], 3)), [0.0, True])
        verdict = judge(marker)
        if verdict is None:
            print(f"FAIL {marker['rule']}  ratio unread  at {where}{net}")
            failed += 1
            gate[1] = False
            continue
        ratio, limit, may_stand = verdict
        status = "STAND" if may_stand else "FAIL"
        failed += not may_stand
        print(f"{status} {marker['rule']}  ratio {ratio:.1f} (limit {limit:g})  at {where}{net}")
        gate[0] = max(gate[0], ratio)
        gate[1] = gate[1] and may_stand

    standing = sum(1 for _, ok in gates.values() if ok)
    worst = max((ratio for ratio, _ in gates.values()), default=0.0)
    print(f"{len(markers)} markers at {len(gates)} gates, {standing} gates within the allowance of "
          f"{METAL_ALLOWANCE:g}, highest ratio {worst:.1f}")
    if failed:
        print(f"FAIL {failed} markers beyond what may stand")
        return 1
    print("PASS strict antenna check")
    return 0


class GatePins:
    """The input pin whose poly holds a gate, from the standard cells' own layout in the GDS."""

    def __init__(self, gds):
        self.gds = gds
        self.layout = None
        self.cells = {}

    def load(self):
        import klayout.db as db

        numbers = layer_table()
        self.layers = {name: db.LayerInfo(*numbers[name + ".drawing"]) for name in ("GatPoly", "Cont", "Metal1")}
        layer_map = db.LayerMap()
        for index, info in enumerate(self.layers.values()):
            layer_map.map(info, index)
        options = db.LoadLayoutOptions()
        options.layer_map = layer_map
        options.create_other_layers = False
        self.layout = db.Layout()
        self.layout.read(self.gds, options)

    def regions(self, master):
        import klayout.db as db

        if master not in self.cells:
            cell = self.layout.cell(master)
            self.cells[master] = None if cell is None else {
                name: db.Region(cell.begin_shapes_rec(self.layout.find_layer(info))).merged()
                for name, info in self.layers.items()}
        return self.cells[master]

    def find(self, answer):
        import klayout.db as db

        if not self.gds:
            return None
        if self.layout is None:
            self.load()
        shapes = self.regions(answer["master"])
        if shapes is None:
            return None
        scale = 1 / self.layout.dbu
        x, y = round(answer["x"] * scale), round(answer["y"] * scale)
        poly = shapes["GatPoly"].interacting(db.Region(db.Box(x - 1, y - 1, x + 1, y + 1)))
        metal = shapes["Metal1"].interacting(shapes["Cont"].interacting(poly))
        matches = []
        for pin in answer["pins"]:
            boxes = db.Region()
            for left, bottom, right, top in pin["boxes"]:
                boxes.insert(db.Box(round(left * scale), round(bottom * scale), round(right * scale), round(top * scale)))
            if not (metal & boxes).is_empty():
                matches.append(pin)
        return matches[0] if len(matches) == 1 else None


def describe(answer, gate_pins):
    if "text" in answer:
        return answer["text"]
    pins = answer["pins"]
    pin = pins[0] if len(pins) == 1 else gate_pins.find(answer)
    how = ""
    others = []
    if pin is None:
        pin = pins[0]
        how = ", nearest input"
        others = [other for other in pins[1:] if other["distance"] < 1.0]
    text = f"{answer['instance']} ({answer['master']}) pin {pin['name']}{how}, net {pin['net']}, {pin['crossing']}"
    for other in others:
        text += f"; or pin {other['name']}, net {other['net']}"
    return text


def lookup(arguments, queries):
    """Instance, pin and net at each marker, found by OpenROAD in the layout databases."""
    import json
    import subprocess
    import tempfile

    if not arguments.top_odb or not any(queries):
        return [None] * len(queries)
    with tempfile.TemporaryDirectory() as folder:
        request = os.path.join(folder, "queries.json")
        answer = os.path.join(folder, "names.json")
        with open(request, "w") as stream:
            json.dump({"top": arguments.top_odb, "partition": arguments.partition_odb,
                       "queries": queries}, stream)
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
                   "lookup", request, answer]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(answer):
            print(result.stdout + result.stderr)
            print("note: the net lookup in OpenROAD failed, markers are given by location only")
            return [None] * len(queries)
        with open(answer) as stream:
            return json.load(stream)


# net lookup, run inside OpenROAD

def instance_index(block):
    index = []
    for instance in block.getInsts():
        box = instance.getBBox()
        index.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), instance))
    return index


def distance(box, x, y):
    dx = max(box.xMin() - x, 0, x - box.xMax())
    dy = max(box.yMin() - y, 0, y - box.yMax())
    return math.hypot(dx, dy)


def crossing(net, block_kind, partition_name):
    """Where a net meets the partition's edge, seen from its own level."""
    if block_kind == "partition":
        ports = [port.getName() for port in net.getBTerms()]
        return f"partition port {','.join(ports)}" if ports else "inside the partition"
    pins = [f"{pin.getInst().getName()}/{pin.getMTerm().getName()}" for pin in net.getITerms()
            if pin.getInst().getMaster().getName() == partition_name]
    return f"joins {','.join(pins)}" if pins else "top only"


def find_gate(levels, block_kind, x, y, path=""):
    """The instance at a point, with the point in its master's coordinates and its inputs."""
    import odb

    block, index = levels[block_kind]
    units = block.getDbUnitsPerMicron()
    point_x, point_y = round(x * units), round(y * units)
    for x_min, y_min, x_max, y_max, instance in index:
        if not (x_min <= point_x <= x_max and y_min <= point_y <= y_max):
            continue
        master = instance.getMaster()
        trans = instance.getTransform()
        trans.invert()
        point = odb.Point(point_x, point_y)
        trans.apply(point)
        if master.getName() == levels["partition_name"] and "partition" in levels:
            return find_gate(levels, "partition", point.x() / units, point.y() / units,
                             f"{path}{instance.getName()}/")
        if master.isBlock():
            return {"text": f"inside macro {path}{instance.getName()} ({master.getName()})"}
        pins = []
        for pin in instance.getITerms():
            if not pin.isInputSignal() or pin.getNet() is None:
                continue
            boxes = [[box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]
                     for mpin in pin.getMTerm().getMPins() for box in mpin.getGeometry()]
            pins.append({
                "name": pin.getMTerm().getName(),
                "net": pin.getNet().getName(),
                "crossing": crossing(pin.getNet(), block_kind, levels["partition_name"]),
                "distance": distance(pin.getBBox(), point_x, point_y) / units,
                "boxes": boxes,
            })
        if not pins:
            continue
        return {"instance": f"{path}{instance.getName()}", "master": master.getName(),
                "x": point.x() / units, "y": point.y() / units,
                "pins": sorted(pins, key=lambda pin: pin["distance"])}
    return {"text": "no instance found"}


def lookup_in_openroad(request_path, answer_path):
    import json
    import odb

    with open(request_path) as stream:
        request = json.load(stream)
    levels = {"partition_name": None}
    for kind in ("top", "partition"):
        if request[kind]:
            database = odb.dbDatabase.create()
            odb.read_db(database, request[kind])
            block = database.getChip().getBlock()
            levels[kind] = (block, instance_index(block))
            if kind == "partition":
                levels["partition_name"] = block.getName()
    names = []
    for query in request["queries"]:
        if query is None or query["block"] not in levels:
            names.append(None)
        else:
            names.append(find_gate(levels, query["block"], query["x"], query["y"]))
    with open(answer_path, "w") as stream:
        json.dump(names, stream)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    report_command = commands.add_parser("report")
    report_command.add_argument("report")
    report_command.add_argument("--top-odb")
    report_command.add_argument("--partition-odb")
    report_command.add_argument("--partition-cell", default="rx_pair")
    report_command.add_argument("--layout")
    layout_command = commands.add_parser("bad-layout")
    layout_command.add_argument("out")
    lookup_command = commands.add_parser("lookup")
    lookup_command.add_argument("request")
    lookup_command.add_argument("answer")
    arguments = parser.parse_args()

    if arguments.command == "report":
        return report(arguments)
    if arguments.command == "bad-layout":
        bad_layout(arguments.out)
    else:
        lookup_in_openroad(arguments.request, arguments.answer)
    return 0


if __name__ == "__main__":
    sys.exit(main())
