# Top level

# Synthesis
SYNTH_BLACKBOXES := nrm_lane nrm_search

# Floorplan
CORE_UTILIZATION := 0.56
# place_macro rounds each partition onto the routing tracks, which can widen a channel by up to
# 0.05 um, so the channels are asked for at 9.9 um to stay within the 10 um limit.
CHANNEL_WIDTH := 9.9
SOUTH_STRIP_HEIGHT := 12
PARTITIONS := nrm_lane nrm_search

# Placement
PLACE_DENSITY := 0.62
