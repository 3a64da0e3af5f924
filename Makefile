# Tringa cluster build

SHELL := /bin/bash
CORES ?= 8
SIGNOFF ?= signoff

# Targets
.PHONY: handoff floorplan-check all model cases bench bench-tile bench-cluster mutants early ci signoff signoff-tile signoff-cluster signoff-checks clean

all: tile-place cluster-place

# Protocol models (outside CI: needs the rumur package)
model:
	bash formal/run_models.sh

# Test programs and expected results
cases:
	bash tests/make_cases.sh

# Testbench on the RTL
bench: bench-cluster bench-tile

bench-cluster:
	$(SIGNOFF) run signoff/cluster.toml -j $(CORES) --only lock,design,bench --out build/signoff/cluster.bench

bench-tile:
	$(SIGNOFF) run signoff/tile.toml -j $(CORES) --only lock,design,bench --out build/signoff/tile.bench

mutants:
	$(SIGNOFF) run signoff/cluster.toml -j $(CORES) --only mutants --out build/signoff/cluster.mutants

# Constraints and taps before routing
early: build/tile/3_place.odb build/cluster/1_synth.v
	$(SIGNOFF) run signoff/tile.toml -j $(CORES) --early build/tile/3_place.odb --out build/signoff/tile.early
	$(SIGNOFF) run signoff/cluster.toml -j $(CORES) --early build/cluster/1_synth.v --out build/signoff/cluster.early

# Continuous integration
ci:
	bash .ci/checks.sh

# Full sign-off of both levels, tile first, then the project's own checks on the final databases
signoff: signoff-tile signoff-cluster signoff-checks

signoff-tile: build/tile/6_final.gds
	$(SIGNOFF) run signoff/tile.toml -j $(CORES)

signoff-cluster: build/cluster/6_final.gds
	$(SIGNOFF) run signoff/cluster.toml -j $(CORES)

signoff-checks: signoff-tile signoff-cluster
	$(MAKE) check-four-state
	$(MAKE) check-vt CHECK_DB=build/tile/6_final.odb
	$(MAKE) check-vt CHECK_DB=build/cluster/6_final.odb
	$(MAKE) check-utilization CHECK_LEVEL=tile CHECK_DB=build/tile/6_final.odb
	$(MAKE) check-scan CHECK_LEVEL=tile CHECK_DB=build/tile/6_final.odb
	$(MAKE) check-scan CHECK_LEVEL=cluster CHECK_DB=build/cluster/6_final.odb
	$(MAKE) check-flat-timing
	$(MAKE) check-bank-timing
	$(MAKE) check-ir-sum
	$(MAKE) check-gate-bist
	$(MAKE) check-scan-isolation

# Hand-off views
# Each mode's SDC is handed off stand-alone: its port file inlined and the port budgets' reference
# pins, which the project's SDC measures with the sign-off tool's at_mean_arrival, written as values
# (flow/scripts/handoff_sdc.tcl, on the routed cluster). The IR-drop report is that of make check-ir-sum.
# The target ends by reading each mode's SDC in a fresh sta session beside the hand-off's netlist and
# SPEF (make check-handoff).
HANDOFF_SDCS = build/cluster/handoff/cluster_func.sdc build/cluster/handoff/cluster_shift.sdc
HANDOFF_VIEWS = build/cluster/6_final.gds build/cluster/cluster.lef build/cluster/cluster_slow.lib \
  build/cluster/cluster_fast.lib build/cluster/6_final.v build/cluster/6_final.spef \
  $(HANDOFF_SDCS) build/tile/6_final.gds build/cluster/bump_map.csv build/ir/ir_report.txt

build/cluster/handoff/cluster_%.sdc: build/cluster/6_final.odb build/cluster/6_final.spef build/cluster/vars.tcl \
  constraints/cluster_%.sdc constraints/cluster_ports.sdc flow/scripts/handoff_sdc.tcl flow/scripts/sdc_inline.tcl
	mkdir -p $(@D)
	FLOW_VARS=build/cluster/vars.tcl HANDOFF_DB=build/cluster/6_final.odb HANDOFF_SPEF=build/cluster/6_final.spef \
	  HANDOFF_SDC=constraints/cluster_$*.sdc HANDOFF_OUT=$@.partial \
	  $(OPENROAD) -exit -no_init -threads $(CORES) flow/scripts/handoff_sdc.tcl 2>&1 | tee $(@D)/cluster_$*.log
	@test -s $@.partial
	@! grep -q '^[[:space:]]*source[[:space:]]' $@.partial || { echo "handoff: $@ still sources a file" >&2; exit 1; }
	mv $@.partial $@

# The IR-drop report at 1.25 times peak power needs both sign-off runs (make signoff).
build/ir/ir_report.txt:
	$(MAKE) check-ir-sum

# The cluster's GDS holds the tiles' already, and each file is renamed for its level.
handoff: $(HANDOFF_VIEWS)
	rm -rf build/handoff
	mkdir -p build/handoff
	cp build/cluster/6_final.gds build/handoff/cluster.gds
	cp build/cluster/6_final.v build/handoff/cluster.v
	cp build/cluster/6_final.spef build/handoff/cluster.spef
	cp build/tile/6_final.gds build/handoff/tile.gds
	cp build/ir/ir_report.txt build/handoff/ir_report.txt
	cp build/cluster/cluster.lef build/cluster/cluster_slow.lib build/cluster/cluster_fast.lib \
	  $(HANDOFF_SDCS) build/cluster/bump_map.csv build/handoff/
	$(MAKE) check-handoff

# Floorplan and scan targets on the placed tile
floorplan-check: build/tile/3_place.odb
	CHECK_LEVEL=tile FLOW_VARS=build/tile/vars.tcl CHECK_DB=build/tile/3_place.odb \
	  openroad -exit -no_init tools/check_floorplan.tcl

clean:
	rm -rf build/*

include flow/flow.mk
include tools/checks.mk
