# Lane partition

# Floorplan
CORE_UTILIZATION := 0.56
CORE_ASPECT := 2.0
PIN_EDGE := bottom

# Placement
PLACE_DENSITY := 0.62
