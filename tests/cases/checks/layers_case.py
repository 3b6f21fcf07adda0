# GDS case for the layer check: shapes on M8 and V7 and on a layer the map does not name

import sys

import klayout.db as kdb

# Draw on M1 (19/0), M7 (70/0), V7 (75/0), M8 (80/0) and the unnamed 126/0
layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("layers_case")
for layer, datatype in ((19, 0), (70, 0), (75, 0), (80, 0), (126, 0)):
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(kdb.Box(0, 0, 4000, 4000))

layout.write(sys.argv[1])
print(f"layers_case: wrote {sys.argv[1]}")
