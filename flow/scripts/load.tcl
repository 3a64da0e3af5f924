# Stage setup

source $::env(FLOW_VARS)

# Read the design
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# Read both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

if {[file extension $::env(STAGE_INPUT)] ne ".odb"} {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_NAME)
}

# Read constraints
read_sdc $::env(FLOW_SDC_FILE)

# Leave scan_en free in the flow, so that shift paths are timed and get hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
