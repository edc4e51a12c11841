# Floorplan repair cells

# Bar the dont-use cells before the floorplan's timing repair
# That repair resizes cells before any stage of the flow reads DONT_USE_CELLS,
# and left 1,300 fractional-drive cells in the first placed design.
set_dont_use $::env(DONT_USE_CELLS)
