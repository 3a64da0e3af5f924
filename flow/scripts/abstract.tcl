# Block abstract

source $::env(FLOW_VARS)
set design $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
set source_db $::env(ABSTRACT_SOURCE)
puts "$design abstract: $corner corner from $source_db"

# Read one corner only
# With several corners loaded, the fast view takes the slow corner's clock-to-output and hides hold
# at the top. The typical corner takes the banks' only view as it is.
read_db $source_db
set corner_libs [dict get [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] $corner]
foreach lib $corner_libs {
  read_liberty $lib
}

# Copy the SDC without its driving cells
# write_timing_model counts a port's driving cell into every arc, so the view would be about 25 ps
# optimistic at the top. The copy inlines the sourced port file, which carries the set_driving_cell.
source [file join [file dirname [info script]] sdc_inline.tcl]
set sdc_copy $::env(ABSTRACT_SDC)
file mkdir [file dirname $sdc_copy]
set handle [open $sdc_copy w]
puts -nonewline $handle [inline_sdc $::env(SDC_FILE) {^\s*set_driving_cell\s}]
close $handle
read_sdc $sdc_copy

# Time shift paths too
# The flow releases scan_en in every stage, and the view follows it, so that the level above sees the scan ports' arcs.
unset_case_analysis [get_ports scan_en]

# Parasitics
# A routed block is timed on its extracted SPEF, and one with a clock tree on estimated wires, both
# with the tree propagated. A placed block has ideal clocks.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $source_db].spef
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {[file exists $spef] && [file mtime $spef] >= [file mtime $source_db]} {
  puts "$design abstract: routed, parasitics from $spef"
  set ::clock_tree_built 1
  read_sdc $sdc_copy
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  read_spef $spef
} elseif {$unplaced == 0 && [llength [get_nets -quiet clknet_*]] > 0} {
  puts "$design abstract: with its clock tree, wires estimated from placement"
  set ::clock_tree_built 1
  read_sdc $sdc_copy
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} elseif {$unplaced == 0} {
  puts "$design abstract: placed, wires estimated from placement"
  estimate_parasitics -placement
} else {
  puts "$design abstract: $unplaced cells unplaced, ideal wires"
}

# Timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(ABSTRACT_LIB)
puts "$design abstract: wrote $::env(ABSTRACT_LIB)"

# Physical view
# Every layer that the block routes on is covered, because the database may not be routed yet.
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  puts "$design abstract: wrote $::env(ABSTRACT_LEF)"
}
