# Threshold swap of the registers that capture the last setup misses, on the routed database
#
# repair_timing swaps the threshold of the gates on a path but never of its capture register: every
# scan flop (SDF*) is on the flow's don't-use list, which keeps synthesis and repair from choosing
# it. A register's SLVT master has the same outline and pin shapes as its LVT and RVT masters (the
# LEFs differ only in the threshold layers), so the swap moves no pin and no wire is routed again.
# The register's setup time and clock-to-output delay fall, so hold is timed again after the swap
# and the stage stops if a swap breaks it.

set report_dir [file dirname $::env(STAGE_OUTPUT)]
set stem [file rootname [file rootname [file tail $::env(STAGE_OUTPUT)]]]

# Extract the routed wires in a session of its own, as the ECO stage does
set spef $report_dir/${stem}.spef
set ::env(ECO_SPEF) $spef
puts "Extracting $::env(STAGE_INPUT) in a separate session"
exec openroad -exit -no_init -threads [ord::thread_count] flow/scripts/eco_extract.tcl >@ stdout 2>@ stderr

set ::clock_tree_built 1
source flow/scripts/load.tcl
read_spef -corner slow $spef
read_spef -corner fast $spef

# Read the constraints again on the extracted wires, so that the port budgets are measured from the
# extracted registers' mean clock arrival, as sign-off measures them
read_sdc $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

proc report_vt_timing {title} {
  puts $title
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}
report_vt_timing "Timing before the swap"

# SLVT master of a register
# Returns the SLVT twin of an LVT or RVT register master, or nothing for any other master. The twin
# must have the register's outline, or the swap would move pins.
proc slvt_twin {name master_name} {
  if {![regexp {^(SDF|DFF)} $master_name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> base vt]} {
    return ""
  }
  set db [ord::get_db]
  set target [$db findMaster ${base}SL]
  if {$target eq "NULL"} {
    error "no master ${base}SL for $name"
  }
  set source [$db findMaster $master_name]
  if {[$target getWidth] != [$source getWidth] || [$target getHeight] != [$source getHeight]} {
    error "${base}SL and $master_name differ in outline"
  }
  return ${base}SL
}

# Registers that capture a setup miss
set block [ord::get_db_block]
set swaps {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path_end endpoint]
  set inst [$pin instance]
  if {$inst eq "NULL" || $inst eq ""} {
    continue
  }
  set name [get_full_name $inst]
  set master_name [get_property $inst ref_name]
  if {![regexp {^(SDF|DFF)} $master_name]} {
    continue
  }
  set twin [slvt_twin $name $master_name]
  if {$twin eq ""} {
    puts "Setup endpoint $name is a $master_name, which has no faster threshold"
    continue
  }
  lappend swaps [list $name $master_name $twin]
}

foreach swap [lsort -unique $swaps] {
  lassign $swap name from to
  replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
  puts "Swapped $name from $from to $to"
}
puts "Registers swapped: [llength [lsort -unique $swaps]]"

report_vt_timing "Timing after the swap"

# Registers that launch a setup miss left by the first swap
# In run tile route 10 every path still missing after the capture registers' swap (-6.0 ps) started at
# one LVT register whose output drove a long select net (clock-to-output 90 ps at SS); its SLVT master
# met them all with 3.6 ps to spare and left hold unchanged. Its fanout's hold is timed again below.
set launch_swaps {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 100 -slack_max 0] {
  set start [get_full_name [get_property $path_end startpoint]]
  set slash [string last / $start]
  if {$slash < 0} {
    continue
  }
  set inst [get_cells -quiet [string range $start 0 [expr {$slash - 1}]]]
  if {[llength $inst] != 1} {
    continue
  }
  set name [get_full_name $inst]
  set master_name [get_property $inst ref_name]
  set twin [slvt_twin $name $master_name]
  if {$twin eq ""} {
    continue
  }
  lappend launch_swaps [list $name $master_name $twin]
}
foreach swap [lsort -unique $launch_swaps] {
  lassign $swap name from to
  replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
  puts "Swapped launching register $name from $from to $to"
}
puts "Launching registers swapped: [llength [lsort -unique $launch_swaps]]"
if {[llength $launch_swaps] > 0} {
  report_vt_timing "Timing after the launching registers' swap"
}
# Leaf clock buffers of the registers that capture a setup miss left by both swaps
# A slower threshold on the leaf buffer clocks its registers later, which gives the missing path the
# difference and takes it from the paths that those registers launch. In run tile route 12 the last
# miss ran from the rx_flit inputs to the link's recv_ready register, 112 um from the gate that drives
# its D pin, with nothing left to size on the path. Each such leaf buffer is tried on the LVT, then
# the RVT master of its outline, and the swap stands only if setup TNS improves and the worst hold
# slack does not fall; otherwise the buffer goes back to its master.
proc vt_twin {master_name vt} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base from] || $from eq $vt} {
    return ""
  }
  set db [ord::get_db]
  set target [$db findMaster ${base}$vt]
  set source [$db findMaster $master_name]
  if {$target eq "NULL" || [$target getWidth] != [$source getWidth] || [$target getHeight] != [$source getHeight]} {
    return ""
  }
  return ${base}$vt
}
set leaf_buffers {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set inst [[get_property $path_end endpoint] instance]
  if {$inst eq "NULL" || $inst eq "" || ![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {[llength $clock_pin] != 1} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter direction==output]
  if {[llength $driver] == 1 && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    lappend leaf_buffers [get_full_name [get_cells -of_objects $driver]]
  }
}
set leaf_swaps 0
foreach name [lsort -unique $leaf_buffers] {
  set master_name [get_property [get_cells $name] ref_name]
  foreach vt {L R} {
    set twin [vt_twin $master_name $vt]
    if {$twin eq ""} {
      continue
    }
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    set new_tns [sta::total_negative_slack -max]
    set new_hold [sta::worst_slack -min]
    if {$new_tns > $tns && $new_hold >= $hold} {
      puts [format "Swapped leaf clock buffer %s from %s to %s: setup TNS %.2f to %.2f, hold %.2f to %.2f" \
        $name $master_name $twin $tns $new_tns $hold $new_hold]
      incr leaf_swaps
      break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
    puts [format "Leaf clock buffer %s kept as %s: on %s setup TNS %.2f to %.2f, hold %.2f to %.2f" \
      $name $master_name $twin $tns $new_tns $hold $new_hold]
  }
}
puts "Leaf clock buffers swapped: $leaf_swaps"
if {$leaf_swaps > 0} {
  report_vt_timing "Timing after the leaf clock buffers' swap"
}

set hold [sta::worst_slack -min]
if {$hold < 0} {
  error "the threshold swap breaks hold: worst hold slack $hold"
}
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

write_db $::env(STAGE_OUTPUT)
