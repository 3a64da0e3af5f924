# Final database, netlist, DEF and GDS

# The SDC measures the port budgets from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]

# Fill and supplies
# Decap cells placed after routing can break spacing to the wires, so only filler cells go in.
set fillers [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
check_placement -verbose
global_connect

# Write the results
# The database and the DEF are written before extraction, which drops the router's patches.
set base [file join [file dirname $::env(STAGE_OUTPUT)] 6_final]
write_db $::env(STAGE_OUTPUT)
write_def $base.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $base.v -remove_cells $physical_only
puts "Wrote $base.def and $base.v"

# Extract and time both corners
# Each corner reads the SPEF on its own, or the fast corner's hold is timed on the slow one's load.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $base.spef
read_spef -corner slow $base.spef
read_spef -corner fast $base.spef

puts "Timing on extracted parasitics"
report_clock_skew
report_clock_latency -include_internal_latency
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
report_cell_usage

# Stream the GDS
# KLayout's technology file finds the LEFs relative to the DEF's folder, so it is written beside it;
# a LEF that it misses drops the vias with only a warning.
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $base.lyt --lef-files {*}$lefs --reference-dir [file dirname $base]
# A level that places hardened blocks names their GDS in BLOCK_GDS.
set gds_files $::env(GDS_FILES)
if {[info exists ::env(BLOCK_GDS)]} {
  lappend gds_files {*}$::env(BLOCK_GDS)
}
puts "Streaming $base.gds"
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$base.def \
  -rd in_files=$gds_files -rd seal_file= -rd out_file=$base.tmp.gds \
  -rd tech_file=$base.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file rename -force $base.tmp.gds $base.gds
