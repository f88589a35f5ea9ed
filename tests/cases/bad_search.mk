# Search partition settings with the pins moved to the wrong edge

# Floorplan
CORE_UTILIZATION := 0.56
CORE_ASPECT := 1.0
PIN_EDGE := bottom

# Placement
PLACE_DENSITY := 0.62
