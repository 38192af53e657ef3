# The floorplan and detailed placement steps repair timing without the
# platform's list of barred cells, which would let thin cells in.
set_dont_use $::env(DONT_USE_CELLS)
