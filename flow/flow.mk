# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad
FLOW_SCRIPTS := flow/scripts

# The platform lists DFFHQx4 for every flop, and it has no scan twin, so synthesis may not use it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: tile-synth tile-floorplan tile-gpl tile-place cluster-synth cluster-place FORCE
FORCE:

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on a change of
# content and never on a touched file alone. $(1) lists the files, $(2) the settings.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis through ORFS
# $(1) is the level. ORFS also writes its variables as Tcl, which the later stages read.
define synth_recipe
	rm -rf build/$(1)/orfs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	  NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' $(SYNTH_OVERRIDES) \
	  $(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v build/$(1)/1_synth.v
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/1_synth_stat.txt
endef

# Settings for the own stages
# ORFS writes every variable of a level, the platform's included, as Tcl.
define vars_recipe
	rm -rf build/$(1)/settings
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/settings \
	  NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' vars
	cp build/$(1)/settings/objects/asap7/$(1)/base/vars.tcl $@
endef

# One placement stage
# $(1) is the level, $(2) the script, $(3) the input database or netlist.
define stage_recipe
	@echo "== $(1): $(2)"
	FLOW_VARS=build/$(1)/vars.tcl STAGE_INPUT=$(3) STAGE_OUTPUT=$@.partial \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/$(2).tcl 2>&1 | tee $(basename $@).log
	@test -s $@.partial
	mv $@.partial $@
endef

STAGE_STAMPS = $(FLOW_SCRIPTS)/load.tcl $(wildcard constraints/*.sdc)

# Tile
TILE_SOURCES = $(if $(wildcard designs/tile.json),designs/tile.json $(shell python3 $(FLOW_SCRIPTS)/design_files.py designs/tile.json),$(wildcard rtl/*.sv))

build/tile/stamp/synth: FORCE
	$(call content_stamp,$(TILE_SOURCES) flow/tile/config.mk flow/flow.mk constraints/tile_func.sdc constraints/tile_ports.sdc,$(FLOW_DONT_USE) $(SYNTH_OVERRIDES))

build/tile/1_synth.v: build/tile/stamp/synth
	$(call synth_recipe,tile)

tile-synth: build/tile/1_synth.v

build/tile/stamp/vars: FORCE
	$(call content_stamp,flow/tile/config.mk flow/tile/place.mk,$(FLOW_DONT_USE))

build/tile/vars.tcl: build/tile/stamp/vars
	$(call vars_recipe,tile)

.SECONDEXPANSION:
build/tile/stamp/%: $$(STAGE_INPUT_$$*) build/tile/vars.tcl FORCE
	$(call content_stamp,$(STAGE_STAMPS) $(FLOW_SCRIPTS)/$(STAGE_SCRIPT_$*).tcl build/tile/vars.tcl $(STAGE_INPUT_$*),)

STAGE_SCRIPT_2_1_floorplan = floorplan
STAGE_INPUT_2_1_floorplan = build/tile/1_synth.v
STAGE_SCRIPT_2_2_scan_swap = scan_swap
STAGE_INPUT_2_2_scan_swap = build/tile/2_1_floorplan.odb
STAGE_SCRIPT_2_3_pins = pins
STAGE_INPUT_2_3_pins = build/tile/2_2_scan_swap.odb
STAGE_SCRIPT_2_4_power_grid = power_grid
STAGE_INPUT_2_4_power_grid = build/tile/2_3_pins.odb
STAGE_SCRIPT_3_1_global_place = global_place
STAGE_INPUT_3_1_global_place = build/tile/2_floorplan.odb
STAGE_SCRIPT_3_2_scan_stitch = scan_stitch
STAGE_INPUT_3_2_scan_stitch = build/tile/3_1_global_place.odb
STAGE_SCRIPT_3_3_repair = repair
STAGE_INPUT_3_3_repair = build/tile/3_2_scan_stitch.odb
STAGE_SCRIPT_3_4_detail_place = detail_place
STAGE_INPUT_3_4_detail_place = build/tile/3_3_repair.odb

build/tile/2_1_floorplan.odb: build/tile/stamp/2_1_floorplan
	$(call stage_recipe,tile,floorplan,build/tile/1_synth.v)

build/tile/2_2_scan_swap.odb: build/tile/stamp/2_2_scan_swap
	$(call stage_recipe,tile,scan_swap,$(STAGE_INPUT_2_2_scan_swap))

build/tile/2_3_pins.odb: build/tile/stamp/2_3_pins
	$(call stage_recipe,tile,pins,$(STAGE_INPUT_2_3_pins))

build/tile/2_4_power_grid.odb: build/tile/stamp/2_4_power_grid
	$(call stage_recipe,tile,power_grid,$(STAGE_INPUT_2_4_power_grid))

build/tile/2_floorplan.odb: build/tile/2_4_power_grid.odb
	cp $< $@

build/tile/3_1_global_place.odb: build/tile/stamp/3_1_global_place
	$(call stage_recipe,tile,global_place,$(STAGE_INPUT_3_1_global_place))

build/tile/3_2_scan_stitch.odb: build/tile/stamp/3_2_scan_stitch
	$(call stage_recipe,tile,scan_stitch,$(STAGE_INPUT_3_2_scan_stitch))

build/tile/3_3_repair.odb: build/tile/stamp/3_3_repair
	$(call stage_recipe,tile,repair,$(STAGE_INPUT_3_3_repair))

build/tile/3_4_detail_place.odb: build/tile/stamp/3_4_detail_place
	$(call stage_recipe,tile,detail_place,$(STAGE_INPUT_3_4_detail_place))

build/tile/3_place.odb: build/tile/3_4_detail_place.odb
	cp $< $@

tile-floorplan: build/tile/2_floorplan.odb
tile-gpl: build/tile/3_2_scan_stitch.odb
tile-place: build/tile/3_place.odb

# Cluster
CLUSTER_SOURCES = $(if $(wildcard designs/cluster.json),designs/cluster.json $(shell python3 $(FLOW_SCRIPTS)/design_files.py designs/cluster.json),$(wildcard rtl/*.sv))

build/cluster/stamp/synth: FORCE
	$(call content_stamp,$(CLUSTER_SOURCES) flow/cluster/config.mk flow/flow.mk constraints/cluster_func.sdc constraints/cluster_ports.sdc,$(FLOW_DONT_USE) $(SYNTH_OVERRIDES))

build/cluster/1_synth.v: build/cluster/stamp/synth
	$(call synth_recipe,cluster)

cluster-synth: build/cluster/1_synth.v

# The cluster's own floorplan and placement stages need the tile's abstract, which is not written yet.
cluster-place: build/cluster/1_synth.v
	@echo "cluster-place: the cluster floorplan and placement stages are not in the flow yet" >&2
	@exit 1
