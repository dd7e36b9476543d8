"""Copy a layout with a Metal1 sliver of 0.10 um, under the 0.16 um minimum width, in window w3_1."""
import sys

import klayout.db as db

source, target, top = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
metal1 = layout.layer(8, 0)
layout.cell(top).shapes(metal1).insert(db.DBox(1300.0, 600.0, 1300.1, 605.0))
layout.write(target)
