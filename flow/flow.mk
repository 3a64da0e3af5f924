# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad
FLOW_SCRIPTS := flow/scripts

# The platform lists DFFHQx4 for every flop, and it has no scan twin, so synthesis may not use it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-route tile-eco tile-eco2 tile-eco-vt tile-final tile-image tile-abstract cluster-synth cluster-floorplan cluster-gpl cluster-place cluster-cts cluster-grt cluster-route cluster-eco cluster-eco2 cluster-eco-vt cluster-eco-scan cluster-eco-slew cluster-final cluster-check cluster-power-sources cluster-abstract FORCE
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

STAGE_STAMPS = $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/scan_chain.tcl $(wildcard constraints/*.sdc)

# Tile
TILE_SOURCES = $(if $(wildcard designs/tile.json),designs/tile.json $(shell python3 $(FLOW_SCRIPTS)/design_files.py designs/tile.json),$(wildcard rtl/*.sv))

build/tile/stamp/synth: FORCE
	$(call content_stamp,$(TILE_SOURCES) flow/tile/config.mk constraints/tile_func.sdc constraints/tile_ports.sdc constraints/bank_derate.sdc,$(FLOW_DONT_USE) $(SYNTH_OVERRIDES))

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

# Clock tree and routing
# The settings are in each level's route.mk, outside its ORFS configuration, and each stage's stamp
# holds only its own. $(1) is the level, $(2) the script, $(3) the input database, $(4) the settings.
include flow/tile/route.mk
include flow/cluster/route.mk

ROUTE_STAMPS = $(STAGE_STAMPS) $(FLOW_SCRIPTS)/clock_groups.tcl $(FLOW_SCRIPTS)/clock_balance.tcl $(FLOW_SCRIPTS)/join_regions.tcl

# $(5), where given, names the database that the stage writes; else it is the target. A rule with
# several targets gives it, because $@ is whichever target make was asked for: asked for the final
# GDS, the final stage wrote its database under the GDS's name.
define route_recipe
	@echo "== $(1): $(2)"
	rm -f $(or $(5),$@).partial
	$(4) FLOW_VARS=build/$(1)/vars.tcl STAGE_INPUT=$(3) STAGE_OUTPUT=$(or $(5),$@).partial \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/$(2).tcl 2>&1 | tee $(basename $(or $(5),$@)).log
	@test -s $(or $(5),$@).partial
	mv $(or $(5),$@).partial $(or $(5),$@)
endef

# Stages of one level
# $(1) is the level, $(2) the clock-tree script, $(3) more stamped inputs.
define route_stages
build/$(1)/stamp/4_cts: build/$(1)/3_place.odb build/$(1)/vars.tcl $(3) FORCE
	$$(call content_stamp,$$(ROUTE_STAMPS) $(3) build/$(1)/vars.tcl $$(FLOW_SCRIPTS)/$(2).tcl build/$(1)/3_place.odb,$$($(1)_CTS_SETTINGS))

build/$(1)/stamp/5_1_global_route: build/$(1)/4_cts.odb FORCE
	$$(call content_stamp,$$(ROUTE_STAMPS) build/$(1)/vars.tcl $$(FLOW_SCRIPTS)/global_route.tcl build/$(1)/4_cts.odb,$$($(1)_GRT_SETTINGS))

build/$(1)/stamp/5_2_detail_route: build/$(1)/5_1_global_route.odb FORCE
	$$(call content_stamp,$$(ROUTE_STAMPS) build/$(1)/vars.tcl $$(FLOW_SCRIPTS)/detail_route.tcl build/$(1)/5_1_global_route.odb,$$($(1)_DRT_SETTINGS))

build/$(1)/stamp/6_final: build/$(1)/5_route.odb $$($(1)_FINAL_INPUTS) FORCE
	$$(call content_stamp,$$(ROUTE_STAMPS) build/$(1)/vars.tcl $$(FLOW_SCRIPTS)/final.tcl build/$(1)/5_route.odb $$($(1)_FINAL_INPUTS),$$($(1)_FINAL_SETTINGS))

build/$(1)/4_cts.odb: build/$(1)/stamp/4_cts
	$$(call route_recipe,$(1),$(2),build/$(1)/3_place.odb,$$($(1)_CTS_SETTINGS))

build/$(1)/5_1_global_route.odb: build/$(1)/stamp/5_1_global_route
	$$(call route_recipe,$(1),global_route,build/$(1)/4_cts.odb,$$($(1)_GRT_SETTINGS))

build/$(1)/5_2_detail_route.odb: build/$(1)/stamp/5_2_detail_route
	$$(call route_recipe,$(1),detail_route,build/$(1)/5_1_global_route.odb,$$($(1)_DRT_SETTINGS))

# The ECO stage repairs the routed database on its extracted wires and routes the changes.
build/$(1)/stamp/5_3_eco: build/$(1)/5_2_detail_route.odb FORCE
	$$(call content_stamp,$$(ROUTE_STAMPS) build/$(1)/vars.tcl $$(FLOW_SCRIPTS)/eco.tcl $$(FLOW_SCRIPTS)/eco_extract.tcl $$(FLOW_SCRIPTS)/reset_tree.tcl build/$(1)/5_2_detail_route.odb,$$($(1)_ECO_SETTINGS))

build/$(1)/5_3_eco.odb: build/$(1)/stamp/5_3_eco
	$$(call route_recipe,$(1),eco,build/$(1)/5_2_detail_route.odb,$$($(1)_ECO_SETTINGS))

# A second pass of the ECO repairs the first pass's database on its own extraction. A level that
# uses it names build/<level>/5_3_eco_2.odb as its routed database and gives its settings.
build/$(1)/stamp/5_3_eco_2: build/$(1)/5_3_eco.odb FORCE
	$$(call content_stamp,$$(ROUTE_STAMPS) build/$(1)/vars.tcl $$(FLOW_SCRIPTS)/eco.tcl $$(FLOW_SCRIPTS)/eco_extract.tcl $$(FLOW_SCRIPTS)/reset_tree.tcl build/$(1)/5_3_eco.odb,$$($(1)_ECO_2_SETTINGS))

build/$(1)/5_3_eco_2.odb: build/$(1)/stamp/5_3_eco_2
	$$(call route_recipe,$(1),eco,build/$(1)/5_3_eco.odb,$$($(1)_ECO_2_SETTINGS))

# The registers that capture the setup misses left by the second pass are swapped to their SLVT
# masters, which have the same outline and pins (flow/scripts/eco_vt.tcl).
build/$(1)/stamp/5_3_eco_vt: build/$(1)/5_3_eco_2.odb FORCE
	$$(call content_stamp,$$(ROUTE_STAMPS) build/$(1)/vars.tcl $$(FLOW_SCRIPTS)/eco_vt.tcl $$(FLOW_SCRIPTS)/eco_extract.tcl build/$(1)/5_3_eco_2.odb,)

build/$(1)/5_3_eco_vt.odb: build/$(1)/stamp/5_3_eco_vt
	$$(call route_recipe,$(1),eco_vt,build/$(1)/5_3_eco_2.odb,)

# Pins that the level above or the deck needs narrower are narrowed on the routed database, which
# each level's route.mk names: the detailed route or the ECO's.
build/$(1)/stamp/5_4_pins: $$($(1)_ROUTED) FORCE
	$$(call content_stamp,$$(ROUTE_STAMPS) build/$(1)/vars.tcl $$(FLOW_SCRIPTS)/pin_shape.tcl $$($(1)_ROUTED),$$($(1)_PIN_SETTINGS))

build/$(1)/5_route.odb: build/$(1)/stamp/5_4_pins
	$$(call route_recipe,$(1),pin_shape,$$($(1)_ROUTED),$$($(1)_PIN_SETTINGS))

# The final stage also writes the DEF, the netlist, the SPEF and the GDS, which it streams with KLayout.
build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef build/$(1)/6_final.gds &: build/$(1)/stamp/6_final
	$$(call route_recipe,$(1),final,build/$(1)/5_route.odb,$$($(1)_FINAL_SETTINGS),build/$(1)/6_final.odb)
	@test -s build/$(1)/6_final.gds

$(1)-cts: build/$(1)/4_cts.odb
$(1)-grt: build/$(1)/5_1_global_route.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-eco: build/$(1)/5_3_eco.odb
$(1)-eco2: build/$(1)/5_3_eco_2.odb
$(1)-eco-vt: build/$(1)/5_3_eco_vt.odb
$(1)-final: build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/6_final.v build/$(1)/6_final.def build/$(1)/6_final.spef
endef

$(eval $(call route_stages,tile,cts,$(FLOW_SCRIPTS)/reset_tree.tcl))
$(eval $(call route_stages,cluster,cluster_cts,$(TILE_ABSTRACT_VIEWS) $(FLOW_SCRIPTS)/cluster_trunk.tcl $(FLOW_SCRIPTS)/reset_tree.tcl))

# Cluster scan port repeaters
# The chains between the scan ports and the tiles get stronger repeaters on the ECO's database that
# flow/cluster/route.mk names (cluster_SCAN_INPUT), and the ECO script then times, repairs and routes
# the result (flow/scripts/cluster_scan_ports.tcl).
build/cluster/stamp/5_3_eco_scan: $(cluster_SCAN_INPUT) FORCE
	$(call content_stamp,$(ROUTE_STAMPS) build/cluster/vars.tcl $(FLOW_SCRIPTS)/cluster_scan_ports.tcl $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_extract.tcl $(FLOW_SCRIPTS)/reset_tree.tcl $(cluster_SCAN_INPUT),$(cluster_ECO_SCAN_SETTINGS))

build/cluster/5_3_eco_scan.odb: build/cluster/stamp/5_3_eco_scan
	$(call route_recipe,cluster,cluster_scan_ports,$(cluster_SCAN_INPUT),$(cluster_ECO_SCAN_SETTINGS))

cluster-eco-scan: build/cluster/5_3_eco_scan.odb

# Cluster slew pass
# A second pass of the ECO script, with the settings that flow/cluster/route.mk gives, on the scan
# port stage's database and its extraction.
build/cluster/stamp/5_3_eco_slew: build/cluster/5_3_eco_scan.odb FORCE
	$(call content_stamp,$(ROUTE_STAMPS) build/cluster/vars.tcl $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_extract.tcl $(FLOW_SCRIPTS)/reset_tree.tcl build/cluster/5_3_eco_scan.odb,$(cluster_ECO_SLEW_SETTINGS))

build/cluster/5_3_eco_slew.odb: build/cluster/stamp/5_3_eco_slew
	$(call route_recipe,cluster,eco,build/cluster/5_3_eco_scan.odb,$(cluster_ECO_SLEW_SETTINGS))

cluster-eco-slew: build/cluster/5_3_eco_slew.odb

# Routed tile picture
# M2 to M5 are drawn, without the M6 straps and the cells' own layers, so that the routes show.
build/tile/tile_routed.png: build/tile/6_final.gds $(FLOW_SCRIPTS)/tile_image.py
	rm -f $@
	klayout -zz -r $(FLOW_SCRIPTS)/tile_image.py -rd gds=$< -rd image=$@ \
	  -rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd shown_layers=20/0,30/0,40/0,50/0 \
	  -rd width=700 -rd height=1150
	@test -s $@

tile-image: build/tile/tile_routed.png

# Block abstracts
# Each corner's view is written in a session of its own, and the LEF with the slow one. $(1) is the
# level, $(2) the corner, $(3) the source database, $(4) more settings.
define abstract_session
	FLOW_VARS=build/$(1)/vars.tcl ABSTRACT_SOURCE=$(3) ABSTRACT_CORNER=$(2) \
	  ABSTRACT_SDC=build/$(1)_abstract/$(1)_$(2).sdc ABSTRACT_LIB=build/$(1)_abstract/$(1)_$(2).lib $(4) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/abstract.tcl 2>&1 | tee build/$(1)_abstract/$(1)_$(2).log
	@test -s build/$(1)_abstract/$(1)_$(2).lib
endef

# Tile abstract
# The abstract is written from the furthest database that exists: the final, clock-tree, placed or
# floorplan one. Sign-off also times a typical corner. (The newest by date was taken before: a
# stage rebuilt to the same content gave the floorplan database a later date than the final one,
# and `make handoff` then wrote the tile's views from the floorplan and started the cluster again.)
TILE_ABSTRACT_SOURCE = $(firstword $(wildcard build/tile/6_final.odb build/tile/4_cts.odb build/tile/3_place.odb build/tile/2_floorplan.odb))
TILE_ABSTRACT_VIEWS = build/tile/tile.lef build/tile/tile_slow.lib build/tile/tile_fast.lib build/tile/tile_typical.lib

build/tile_abstract/stamp: FORCE
	@test -n "$(TILE_ABSTRACT_SOURCE)" -a -f build/tile/vars.tcl || { echo "tile-abstract: no tile database, run make tile-floorplan first" >&2; exit 1; }
	$(call content_stamp,$(TILE_ABSTRACT_SOURCE) build/tile/vars.tcl $(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/sdc_inline.tcl constraints/tile_func.sdc constraints/tile_ports.sdc constraints/bank_derate.sdc,$(TILE_ABSTRACT_SOURCE))

$(TILE_ABSTRACT_VIEWS) &: build/tile_abstract/stamp
	@echo "== tile abstract from $(TILE_ABSTRACT_SOURCE)"
	rm -f build/tile_abstract/tile.lef build/tile_abstract/tile_*.lib
	$(call abstract_session,tile,slow,$(TILE_ABSTRACT_SOURCE),ABSTRACT_LEF=build/tile_abstract/tile.lef)
	@test -s build/tile_abstract/tile.lef
	$(call abstract_session,tile,fast,$(TILE_ABSTRACT_SOURCE),)
	$(call abstract_session,tile,typical,$(TILE_ABSTRACT_SOURCE),)
	cp build/tile_abstract/tile.lef build/tile_abstract/tile_*.lib build/tile/
	echo $(TILE_ABSTRACT_SOURCE) > build/tile_abstract/source

tile-abstract: $(TILE_ABSTRACT_VIEWS)

# Cluster
CLUSTER_SOURCES = $(if $(wildcard designs/cluster.json),designs/cluster.json $(shell python3 $(FLOW_SCRIPTS)/design_files.py designs/cluster.json),$(wildcard rtl/*.sv))

build/cluster/stamp/synth: FORCE
	$(call content_stamp,$(CLUSTER_SOURCES) flow/cluster/config.mk constraints/cluster_func.sdc constraints/cluster_ports.sdc,$(FLOW_DONT_USE) $(SYNTH_OVERRIDES))

# Yosys writes the tile black box with its default parameter as an override, which OpenSTA cannot
# read. The override is dropped, because the cluster instantiates the tile with its defaults.
build/cluster/1_synth.v: build/cluster/stamp/synth
	$(call synth_recipe,cluster)
	perl -0pi -e 's/^(\s*tile) #\((?:[^()]|\([^()]*\))*\)/$$1/mg' $@

cluster-synth: build/cluster/1_synth.v

build/cluster/stamp/vars: FORCE
	$(call content_stamp,flow/cluster/config.mk flow/cluster/place.mk,$(FLOW_DONT_USE))

build/cluster/vars.tcl: build/cluster/stamp/vars
	$(call vars_recipe,cluster)

# Cluster stages
# Every stage reads the tile's views, so a new abstract reruns them all.
CLUSTER_STAMPS = $(STAGE_STAMPS) $(TILE_ABSTRACT_VIEWS)

build/cluster/stamp/%: $$(CLUSTER_INPUT_$$*) build/cluster/vars.tcl $(TILE_ABSTRACT_VIEWS) FORCE
	$(call content_stamp,$(CLUSTER_STAMPS) $(FLOW_SCRIPTS)/$(CLUSTER_SCRIPT_$*).tcl build/cluster/vars.tcl $(CLUSTER_INPUT_$*),)

CLUSTER_SCRIPT_2_1_floorplan = cluster_floorplan
CLUSTER_INPUT_2_1_floorplan = build/cluster/1_synth.v
CLUSTER_SCRIPT_2_2_scan_swap = scan_swap
CLUSTER_INPUT_2_2_scan_swap = build/cluster/2_1_floorplan.odb
CLUSTER_SCRIPT_2_3_pins = cluster_pins
CLUSTER_INPUT_2_3_pins = build/cluster/2_2_scan_swap.odb
CLUSTER_SCRIPT_2_4_power_grid = cluster_power_grid
CLUSTER_INPUT_2_4_power_grid = build/cluster/2_3_pins.odb
CLUSTER_SCRIPT_3_1_global_place = cluster_global_place
CLUSTER_INPUT_3_1_global_place = build/cluster/2_floorplan.odb
CLUSTER_SCRIPT_3_2_scan_stitch = cluster_scan_stitch
CLUSTER_INPUT_3_2_scan_stitch = build/cluster/3_1_global_place.odb
CLUSTER_SCRIPT_3_3_repair = repair
CLUSTER_INPUT_3_3_repair = build/cluster/3_2_scan_stitch.odb
CLUSTER_SCRIPT_3_4_detail_place = cluster_detail_place
CLUSTER_INPUT_3_4_detail_place = build/cluster/3_3_repair.odb

build/cluster/2_1_floorplan.odb: build/cluster/stamp/2_1_floorplan
	$(call stage_recipe,cluster,$(CLUSTER_SCRIPT_2_1_floorplan),$(CLUSTER_INPUT_2_1_floorplan))

build/cluster/2_2_scan_swap.odb: build/cluster/stamp/2_2_scan_swap
	$(call stage_recipe,cluster,$(CLUSTER_SCRIPT_2_2_scan_swap),$(CLUSTER_INPUT_2_2_scan_swap))

build/cluster/2_3_pins.odb: build/cluster/stamp/2_3_pins
	$(call stage_recipe,cluster,$(CLUSTER_SCRIPT_2_3_pins),$(CLUSTER_INPUT_2_3_pins))

build/cluster/2_4_power_grid.odb: build/cluster/stamp/2_4_power_grid
	$(call stage_recipe,cluster,$(CLUSTER_SCRIPT_2_4_power_grid),$(CLUSTER_INPUT_2_4_power_grid))

build/cluster/3_1_global_place.odb: build/cluster/stamp/3_1_global_place
	$(call stage_recipe,cluster,$(CLUSTER_SCRIPT_3_1_global_place),$(CLUSTER_INPUT_3_1_global_place))

build/cluster/3_2_scan_stitch.odb: build/cluster/stamp/3_2_scan_stitch
	$(call stage_recipe,cluster,$(CLUSTER_SCRIPT_3_2_scan_stitch),$(CLUSTER_INPUT_3_2_scan_stitch))

build/cluster/3_3_repair.odb: build/cluster/stamp/3_3_repair
	$(call stage_recipe,cluster,$(CLUSTER_SCRIPT_3_3_repair),$(CLUSTER_INPUT_3_3_repair))

build/cluster/3_4_detail_place.odb: build/cluster/stamp/3_4_detail_place
	$(call stage_recipe,cluster,$(CLUSTER_SCRIPT_3_4_detail_place),$(CLUSTER_INPUT_3_4_detail_place))

build/cluster/2_floorplan.odb: build/cluster/2_4_power_grid.odb
	cp $< $@

build/cluster/3_place.odb: build/cluster/3_4_detail_place.odb
	cp $< $@

# Bump map and feed points
build/cluster/bump_map.csv build/cluster/power_sources.toml &: build/cluster/2_floorplan.odb tools/bump_map.tcl
	rm -f build/cluster/power_sources.toml
	FLOW_VARS=build/cluster/vars.tcl BUMP_DB=$< BUMP_MAP=build/cluster/bump_map.csv BUMP_SOURCES=build/cluster/power_sources.toml \
	  $(OPENROAD) -exit -no_init tools/bump_map.tcl 2>&1 | tee build/cluster/bump_map.log
	@test -s build/cluster/power_sources.toml

# Placed picture
build/cluster/cluster_placed.png: build/cluster/3_place.odb $(FLOW_SCRIPTS)/cluster_image.tcl $(FLOW_SCRIPTS)/cluster_image.py
	rm -f $@
	FLOW_VARS=build/cluster/vars.tcl IMAGE_DB=$< IMAGE_FILE=$@ \
	  $(OPENROAD) -exit -no_init $(FLOW_SCRIPTS)/cluster_image.tcl 2>&1 | tee build/cluster/cluster_placed.log
	@test -s $@

cluster-floorplan: build/cluster/2_floorplan.odb build/cluster/bump_map.csv

# Feed points for sign-off's IR check
# The committed copy is read by the cluster's sign-off configuration, which must not depend on build/.
cluster-power-sources: build/cluster/power_sources.toml
	cp $< signoff/cluster.power.toml
cluster-gpl: build/cluster/3_2_scan_stitch.odb
cluster-place: build/cluster/3_place.odb build/cluster/bump_map.csv build/cluster/cluster_placed.png

# Floorplan and scan check of the placed cluster
cluster-check: build/cluster/3_place.odb
	CHECK_LEVEL=cluster FLOW_VARS=build/cluster/vars.tcl CHECK_DB=$< $(OPENROAD) -exit -no_init tools/check_floorplan.tcl

# Cluster hand-off views
# Written from the final database in the same way as the tile's, slow and fast only.
CLUSTER_ABSTRACT_VIEWS = build/cluster/cluster.lef build/cluster/cluster_slow.lib build/cluster/cluster_fast.lib

build/cluster_abstract/stamp: build/cluster/6_final.odb build/cluster/6_final.spef FORCE
	$(call content_stamp,build/cluster/6_final.odb build/cluster/6_final.spef build/cluster/vars.tcl $(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/sdc_inline.tcl constraints/cluster_func.sdc constraints/cluster_ports.sdc,)

$(CLUSTER_ABSTRACT_VIEWS) &: build/cluster_abstract/stamp
	@echo "== cluster abstract"
	rm -f build/cluster_abstract/cluster.lef build/cluster_abstract/cluster_*.lib
	$(call abstract_session,cluster,slow,build/cluster/6_final.odb,ABSTRACT_LEF=build/cluster_abstract/cluster.lef)
	@test -s build/cluster_abstract/cluster.lef
	$(call abstract_session,cluster,fast,build/cluster/6_final.odb,)
	cp build/cluster_abstract/cluster.lef build/cluster_abstract/cluster_*.lib build/cluster/

cluster-abstract: $(CLUSTER_ABSTRACT_VIEWS)
