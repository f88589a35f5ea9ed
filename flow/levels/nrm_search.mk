# Search partition

# Floorplan
CORE_UTILIZATION := 0.56
# Tall enough for two 256x128 macros in each edge column
CORE_ASPECT := 1.5
PIN_EDGE := top

# Placement
PLACE_DENSITY := 0.62
