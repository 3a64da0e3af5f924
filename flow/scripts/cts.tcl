# Clock tree synthesis

source flow/scripts/load.tcl

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, which builds a slow tree. The tree is routed on
# M4 to M6, so it is built for M5.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Take the banks off the clock
# The tree builder would give the banks a macro tree of their own, clocked apart from the registers.
# They are hung on the register tree once it is built.
set block [ord::get_db_block]
set bank_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "bank [$inst getName] has no connected clk pin"
  }
  set root_net [$iterm getNet]
  lappend bank_clocks $iterm
  $iterm disconnect
}
puts "Banks off the clock: [llength $bank_clocks]"

# Build the tree
# The builder's dummy loads stop it with CTS-0118 when it picks a cell from the fast corner's
# libraries, so they are left out.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Nets of the ungated tree
# Walk from the root net through buffers only, so that no bank lands behind a clock gate. A buffer
# that drives a flop is a leaf.
set tree_nets [list $root_net]
set leaf_buffers {}
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
  set net [lindex $tree_nets $i]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
        }
      }
      continue
    }
    if {![string match BUF* $master]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [lsearch -exact $tree_nets $out] < 0} {
      lappend tree_nets $out
    }
  }
}
puts "Ungated tree: [llength $tree_nets] nets, [dict size $leaf_buffers] leaf buffers"

# Give each bank a buffer of its own on the input of its nearest leaf buffer
# A bank's clock pin loads as much as 40 flops, so banks that share a tree net slow its edge for the
# registers on it. Its own buffer, one level below the leaf's input, clocks the bank with the
# registers beside it. The buffer stands 2.5 um into the core from the bank's clock pin.
set dbu [$block getDbUnitsPerMicron]
set core [ord::get_db_core]
foreach iterm $bank_clocks {
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 1e30
  dict for {name buffer} $leaf_buffers {
    set box [$buffer getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set tap [[$best findITerm A] getNet]
  set bank [$iterm getInst]
  set name [string map {\\ "" [ _ ] _ . _ / _} [$bank getName]]_clkbuf
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]] $name]
  [$buffer findITerm A] connect $tap
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set inward [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 5 * $dbu / 2 : -5 * $dbu / 2}]
  $buffer setLocation [expr {$x + $inward}] $y
  $buffer setPlacementStatus PLACED
  puts [format "Bank %s on net %s, %.1f um from leaf buffer %s" [$bank getName] [$tap getName] \
    [expr {$best_distance / double($dbu)}] [$best getName]]
}

# Time the built tree
# The SDC measures the port budgets from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC_FILE)
# Release scan_en again, as flow/scripts/load.tcl does after its own read.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Tree before repair"
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree
estimate_parasitics -placement
puts "Tree after repair"
report_clock_skew
report_clock_latency -include_internal_latency
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(STAGE_OUTPUT)
