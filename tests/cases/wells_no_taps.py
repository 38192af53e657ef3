import sys

import klayout.db as db

# Clears the n-well of every tap master, so that no well reaches a tap and
# the wells check must fail.
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
nwell = layout.find_layer(1, 0)
for cell in layout.each_cell():
    if cell.name.startswith("TAPCELL"):
        cell.shapes(nwell).clear()
layout.write(target)
