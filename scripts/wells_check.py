import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: wells_check.py GDS TOP_CELL")
gds, top_name = sys.argv[1], sys.argv[2]

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    sys.exit(f"FAIL wells: cannot read {gds}: {error}")
top = layout.cell(top_name)
if top is None:
    sys.exit(f"FAIL wells: no cell {top_name} in {gds}")

# N-WELLS AND TAPS
# Every tap master counts, whatever its threshold, at any depth of the
# hierarchy, so a hardened block's taps tie its own wells.
nwell = layout.find_layer(1, 0)
if nwell is None:
    sys.exit(f"FAIL wells: {gds} has no n-well layer (1/0)")
wells = db.Region(top.begin_shapes_rec(nwell)).merged()

tap_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("TAPCELL")]
if not tap_cells:
    sys.exit(f"FAIL wells: {gds} holds no tap cell")
tap_shapes = top.begin_shapes_rec(nwell)
tap_shapes.unselect_all_cells()
tap_shapes.select_cells(tap_cells)
taps = db.Region(tap_shapes)

untied = wells.not_interacting(taps)
print(f"wells: {wells.count()} n-wells, {len(tap_cells)} tap masters, {untied.count()} without a tap")
for shape in list(untied.each())[:5]:
    centre = shape.bbox().to_dtype(layout.dbu).center()
    print(f"  untied n-well at {centre.x:.3f}, {centre.y:.3f} um")
if wells.count() == 0:
    sys.exit("FAIL wells: no n-well found")
if untied.count():
    sys.exit(f"FAIL wells: {untied.count()} n-wells reach no tap")
print("PASS wells")
