# Floorplan cell limits

# Apply the dont-use list before the floorplan's timing repair, which reads
# none by itself and would otherwise swap flops to SLVT
set_dont_use $::env(DONT_USE_CELLS)
