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
# A constraint that matches nothing is only a warning to the timer, so the flow stops on it.
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC_FILE)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
  error "a constraint in $::env(FLOW_SDC_FILE) matches nothing"
}

# Leave scan_en free in the flow, so that shift paths are timed and get hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]

# Flow only: scan_en is constant in func and settles within a 10 ns shift cycle, so its fanout to every
# SE pin is not timed at the core clock. Sign-off holds it by case analysis in both modes instead.
set_false_path -from [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
