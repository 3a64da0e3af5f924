# Tile placement stages

# Corners for the placement stages
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FLOW_SDC_FILE = $(SDC_FILE)

# Floorplan
# The outline holds 56% utilization of the area left free by the banks and their halos.
export TILE_WIDTH = 113.4
export TILE_HEIGHT = 185.22
export SPINE_BAND_HEIGHT = 16.5
# Gap between stacked banks, one M4 pitch, so that a bank's lowest pin keeps the wide-metal spacing
# to the bank below (run tile route 2 left six router markers there)
export BANK_GAP = 0.048
export BANK_MASTER = fakeram_256x64
export BANK_PIN_HALO = 2.0
export BANK_EDGE_HALO = 1.08
export TAP_DISTANCE = 25

# Pins
export PIN_LAYER = M5

# Power grid
export RAIL_WIDTH = 0.018
export M5_STRAP_WIDTH = 0.12
export M5_STRAP_PITCH = 5.4
export M6_STRAP_WIDTH = 0.288
export M6_STRAP_PITCH = 5.4

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Scan
export SCAN_CHAINS = 2
