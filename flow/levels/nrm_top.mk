# Top level

# Synthesis
SYNTH_BLACKBOXES := nrm_lane nrm_search

# Floorplan
CORE_UTILIZATION := 0.56
CHANNEL_WIDTH := 10
SOUTH_STRIP_HEIGHT := 12
PARTITIONS := nrm_lane nrm_search

# Placement
PLACE_DENSITY := 0.45
