# Counts the markers of the extra-rule check (tests/drc/extra_rules.sh) in
# a folder written by tests/drc/prepare_gds.py and the decks: a marker counts
# in the slice whose own x range it touches; one that touches an emptied
# cell's outline is listed as not judged, since the shapes there continue
# into the emptied cell. Prints "EXTRA_DRC PASS|FAIL markers N" and exits 1
# on any marker counted, or on a report that can't be read.
#   python3 count_markers.py FOLDER
import collections
import re
import sys
import xml.etree.ElementTree as ET

folder = sys.argv[1]
number = re.compile(r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?),(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)")
rules = collections.Counter()
edges = collections.Counter()
dropped = 0
with open(f"{folder}/slices.txt") as handle:
    slices = [line.split() for line in handle if line.strip()]
with open(f"{folder}/emptied.txt") as handle:
    outlines = [[float(v) for v in line.split()[1:]] for line in handle if line.strip()]


def touches_emptied(xs, ys):
    # within 0.01 um of an emptied placement's outline or inside it
    return any(min(xs) <= right + 0.01 and max(xs) >= left - 0.01
               and min(ys) <= top + 0.01 and max(ys) >= bottom - 0.01
               for left, bottom, right, top in outlines)


for index, cell, x0, x1 in slices:
    x0, x1 = float(x0), float(x1)
    report = f"{folder}/slice_{index}.lyrdb"
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL {report}: {error}")
        sys.exit(1)
    items = root.find("items")
    if items is None:
        print(f"FAIL {report}: no items section")
        sys.exit(1)
    for item in items:
        rule = item.findtext("category", "").strip("'")
        points = [(float(x), float(y)) for value in item.iter("value")
                  for x, y in number.findall(value.text or "")]
        if not points:
            print(f"FAIL {report}: a {rule} marker without coordinates")
            sys.exit(1)
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        if max(xs) < x0 or min(xs) > x1:
            dropped += 1
            continue
        if touches_emptied(xs, ys):
            edges[rule] += 1
            continue
        rules[rule] += 1
for rule, markers in sorted(rules.items()):
    print(f"rule {rule}: {markers} markers")
if dropped:
    print(f"note: {dropped} markers lie only in a slice's border, which lies within a neighbouring slice's own width")
# Shapes that touch an emptied cell lost what joined them there (a wire's
# end on a memory pin reads as a small area): such markers are listed, and
# not judged here.
for rule, markers in sorted(edges.items()):
    print(f"not judged: rule {rule}: {markers} markers touching an emptied cell's outline")
total = sum(rules.values())
print(f"EXTRA_DRC {'PASS' if total == 0 else 'FAIL'} markers {total}")
sys.exit(0 if total == 0 else 1)
