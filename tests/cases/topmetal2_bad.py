# ------------------------------------------------------------------------------
# topmetal2_bad.py : block GDS with two close wide TopMetal2 lines
# ------------------------------------------------------------------------------

import sys

import klayout.db as db

# Two 10 um lines, 3 um apart, side by side over 60 um
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mcd")
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(db.DBox(0.0, 0.0, 60.0, 10.0))
top.shapes(topmetal2).insert(db.DBox(0.0, 13.0, 60.0, 23.0))

# Metal1 outline as the rest of a block
top.shapes(layout.layer(8, 0)).insert(db.DBox(-5.0, -5.0, 65.0, 28.0))

layout.write(sys.argv[1])
