# Writes the extra-rule check's bad input: a GDS whose one cell, "bad", holds
# an NWell rectangle of 0.30 x 5.00 um at x = 150 um, under the 0.62 um width
# of the kit's rule NW.a, between two legal NWell squares of 10 um at x = 0
# and x = 290 um, so that a cut into three slices puts it in the middle one.
# Run with the klayout Python module: python3 bad_input.py OUT
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad")
nwell = top.shapes(layout.layer(31, 0))
nwell.insert(db.Box(150000, 0, 150300, 5000))
nwell.insert(db.Box(0, 0, 10000, 10000))
nwell.insert(db.Box(290000, 0, 300000, 10000))
layout.write(sys.argv[1])
