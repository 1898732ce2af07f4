# deliberate test bug: a gate (poly) rectangle is drawn into the top cell of the ECO's GDS
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
gate = layout.layer(7, 0)
top.shapes(gate).insert(db.DBox(50.0, 50.0, 50.018, 50.216))
layout.write(sys.argv[1])
print(f"gate shape added at (50.0, 50.0) in {sys.argv[1]}")
