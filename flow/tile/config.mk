# Tile partition

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = tile
export DESIGN_NICKNAME = tile
DESIGN_JSON = $(PROJECT_DIR)/designs/tile.json
export VERILOG_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 $(PROJECT_DIR)/flow/scripts/design_files.py $(DESIGN_JSON)),$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/tile_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# The stock adder map and ABC's own pass left multipliers about 160 ps short at this clock.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1066.66

# Floorplan and placement settings, which do not rerun synthesis
include $(PROJECT_DIR)/flow/tile/place.mk
