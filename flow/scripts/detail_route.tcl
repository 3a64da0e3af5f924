# Detailed routing

# The SDC measures the port budgets from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  error "$::env(STAGE_INPUT) has no global routes"
}

# Route
set report_dir [file dirname $::env(STAGE_OUTPUT)]
set drc_report $report_dir/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $report_dir/5_2_maze.log \
  -droute_end_iter $::env(DRT_END_ITERATION) -drc_report_iter_step 5 -verbose 1

# Antennas
# The platform's technology LEF has no antenna rules, so this is expected to find nothing.
if {[repair_antennas]} {
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
}
check_antennas -report_file $report_dir/5_2_antennas.log

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "Router DRC markers: $markers"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

report_design_area
write_db $::env(STAGE_OUTPUT)
