# ===========================================================================
# tm2_close_lines.py
# Two wide TopMetal2 lines 4 um apart
# ===========================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_lines")
metal = layout.layer(134, 0)

# Straps of 8 um side by side for 120 um, and a narrow pair that the rule
# leaves alone
top.shapes(metal).insert(db.DBox(0.0, 0.0, 120.0, 8.0))
top.shapes(metal).insert(db.DBox(0.0, 12.0, 120.0, 20.0))
top.shapes(metal).insert(db.DBox(0.0, 40.0, 120.0, 44.0))
top.shapes(metal).insert(db.DBox(0.0, 46.0, 120.0, 50.0))

layout.write(sys.argv[1])
