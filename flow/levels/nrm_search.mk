# Search partition

# Floorplan
CORE_UTILIZATION := 0.56
CORE_ASPECT := 1.0
PIN_EDGE := top

# Placement
PLACE_DENSITY := 0.62
