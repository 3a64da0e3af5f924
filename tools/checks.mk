# Project checks

OPENROAD ?= openroad
export FLOW_HOME ?= /opt/orfs/flow
CHECK_LEVEL ?= tile
CHECK_DB ?= build/$(CHECK_LEVEL)/3_place.odb
CHECK_VARS ?= build/$(CHECK_LEVEL)/vars.tcl

.PHONY: checks check-vt check-utilization check-four-state check-scan

checks: check-vt check-utilization check-four-state check-scan

# Threshold-voltage share
check-vt:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -exit -no_init -threads 1 tools/vt_share.tcl

# Utilization of the free area
check-utilization:
	CHECK_DB=$(CHECK_DB) FLOW_VARS=$(CHECK_VARS) $(OPENROAD) -exit -no_init -threads 1 tools/utilization.tcl

# Four-state reset simulation of the RTL
check-four-state:
	bash tools/four_state.sh

# Scan shift through every chain
# The cluster's run reads the tile's chain lengths, so run the tile first.
check-scan:
	bash tools/scan_shift.sh $(CHECK_DB) build/checks/scan_$(CHECK_LEVEL)

# Checks across both levels
FLAT_CORNERS ?= slow fast
IR_TILE_RUN ?= build/signoff/tile
IR_CLUSTER_RUN ?= build/signoff/cluster

.PHONY: check-flat-timing check-bank-timing check-ir-sum

# Flat timing of the cluster with every tile copy, one sta session per corner
check-flat-timing:
	bash tools/flat_timing.sh $(FLAT_CORNERS)

# The tile alone, with the slack into and out of its SRAM banks at each corner
check-bank-timing:
	FLAT_TOP=tile FLAT_BUILD=build/banks bash tools/flat_timing.sh $(FLAT_CORNERS)

# Static IR drop of the tile and the cluster grid together
check-ir-sum:
	python3 tools/ir_sum.py --tile $(IR_TILE_RUN) --cluster $(IR_CLUSTER_RUN)

# Gate-level BIST of the flat cluster
GATE_BIST_TILE ?= build/tile/6_final.v
GATE_BIST_CLUSTER ?= build/cluster/6_final.v

.PHONY: check-gate-bist check-scan-isolation

check-gate-bist:
	bash tools/gate_bist.sh $(GATE_BIST_TILE) $(GATE_BIST_CLUSTER)

# Structural proof that no scan_in port reaches a register in functional mode, the reason for that
# mode's false setup paths from the scan inputs (constraints/cluster_func.sdc)
check-scan-isolation:
	python3 tools/scan_isolation.py --tile $(GATE_BIST_TILE) --cluster $(GATE_BIST_CLUSTER) \
	  --stdcell $(FLOW_HOME)/platforms/asap7/verilog/stdcell --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The hand-off's SDC of each mode read in a fresh sta session beside the hand-off's netlist and SPEF
.PHONY: check-handoff
check-handoff:
	bash tools/handoff_read.sh
