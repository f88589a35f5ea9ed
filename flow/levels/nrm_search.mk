# Search partition

# Floorplan
CORE_UTILIZATION := 0.56
# Taller than square: the centre macro column blocks both horizontal layers (M2, M4), so every
# west-to-east net crosses in the strip above it, and at 1.0 that strip overflowed.
CORE_ASPECT := 1.2
PIN_EDGE := top

# Placement
PLACE_DENSITY := 0.62
