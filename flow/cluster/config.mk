# Cluster top level

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = cluster
export DESIGN_NICKNAME = cluster
DESIGN_JSON = $(PROJECT_DIR)/designs/cluster.json
export VERILOG_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 $(PROJECT_DIR)/flow/scripts/design_files.py $(DESIGN_JSON)),$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/cluster_func.sdc

# The tile is hardened on its own and placed here as a block.
export SYNTH_BLACKBOXES = tile
TILE_ABSTRACT = $(PROJECT_DIR)/build/tile
export ADDITIONAL_LEFS = $(TILE_ABSTRACT)/tile.lef
# The tile's banks are named for the front end only, because it reads every RTL file.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1066.66

# Floorplan and placement settings, which do not rerun synthesis
include $(PROJECT_DIR)/flow/cluster/place.mk
