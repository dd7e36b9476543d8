import sys

import klayout.db as db

source, target, top = sys.argv[1:4]
layout = db.Layout()
layout.read(source)

# a Metal1 island of 0.04 um2 in window w0_1, under the 0.09 um2 minimum area
metal1 = layout.layer(8, 0)
layout.cell(top).shapes(metal1).insert(db.DBox(3.0, 500.0, 3.2, 500.2))
layout.write(target)
