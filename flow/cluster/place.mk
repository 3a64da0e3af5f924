# Cluster placement stages

# Corners for the placement stages
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/tile_fast.lib
export FLOW_SDC_FILE = $(SDC_FILE)

# Floorplan
# Width and height are multiples of the 50 um bump pitch, and the spine between the tile rows takes the slack.
export CLUSTER_WIDTH = 400
export CLUSTER_HEIGHT = 400
export TILE_CHANNEL = 12
export SPINE_HEIGHT = 30

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55

# Scan
export SCAN_CHAINS = 18
