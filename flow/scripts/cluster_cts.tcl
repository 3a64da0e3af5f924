# Cluster clock tree synthesis

source flow/scripts/load.tcl
source flow/scripts/clock_groups.tcl
source flow/scripts/clock_balance.tcl

# Clock wire estimate
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Size the clock gates
# The switch's gates drive 72 flops each, too many for the RTL's smallest cell.
size_clock_gates $::env(CTS_GATE_MASTER)
source flow/scripts/join_regions.tcl
detailed_placement -max_displacement {4000 800}

# Carry clk to the tiles on a trunk
# The builder clocked the tile pins over a 134 ps spread and left the spine's registers far from the
# tiles' own registers. The trunk runs from the west port along the spine to its middle, then as an
# H-tree to one buffer between each column's facing tile pins, so that every tile pin sees the same
# wire and the same number of buffers.
source flow/scripts/cluster_trunk.tcl
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set tile_pins {}
set spine_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tile_pins $iterm
  } else {
    lappend spine_pins $iterm
  }
}
puts "clk sinks: [llength $tile_pins] tile pins, [llength $spine_pins] spine pins"

# Find the trunk's columns from the tile pins
set columns [dict create]
set pin_rows {}
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
  lappend pin_rows [expr {([$box yMin] + [$box yMax]) / 2}]
}
set spine_y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$pin_rows] + [tcl::mathfunc::max {*}$pin_rows]) / 2}]]
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "the trunk expects four tile columns, found [llength $column_xs]"
}
set column_um [lmap x $column_xs {ord::dbu_to_microns $x}]
set west_branch [expr {([lindex $column_um 0] + [lindex $column_um 1]) / 2}]
set east_branch [expr {([lindex $column_um 2] + [lindex $column_um 3]) / 2}]
set middle [expr {($west_branch + $east_branch) / 2}]
puts [format "trunk: spine at y %.2f, middle at x %.2f, branches at x %.2f and %.2f" $spine_y $middle $west_branch $east_branch]

# Build the trunk from the port to the middle, then the H-tree
set trunk_master $::env(CTS_ROOT_BUF)
set port_x [ord::dbu_to_microns [[[lindex [$clock_net getBTerms] 0] getBBox] xMin]]
set root_net [trunk_buffer clk_trunk_root $trunk_master [expr {$port_x + 1.0}] $spine_y $clock_net]
set feed_net [trunk_buffer clk_trunk_feed $trunk_master $west_branch $spine_y $root_net]
set middle_net [trunk_buffer clk_trunk_middle $trunk_master $middle $spine_y $feed_net]
set spine_net [trunk_buffer clk_trunk_spine $trunk_master $middle $spine_y $feed_net]
set west_net [trunk_buffer clk_trunk_west $trunk_master $west_branch $spine_y $middle_net]
set east_net [trunk_buffer clk_trunk_east $trunk_master $east_branch $spine_y $middle_net]
set index 0
foreach x $column_xs x_um $column_um {
  set branch_net [expr {$index < 2 ? $west_net : $east_net}]
  set column_net [trunk_buffer clk_trunk_column$index $trunk_master $x_um $spine_y $branch_net]
  move_clock_pins [dict get $columns $x] $column_net
  incr index
}

# Tap the spine's registers from the trunk
# Each placement region gets a tap near its sinks, fed from a buffer of its own at the middle, so that
# the H-tree's branches carry only tile pins. The builder makes the tree below each tap, and the taps
# are delayed later to the tiles' register arrival.
set region_pins [dict create]
foreach iterm $spine_pins {
  set group [[$iterm getInst] getGroup]
  set region [expr {$group eq "NULL" ? "" : [$group getName]}]
  if {$region eq ""} {
    set x [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 0]]
    set region [expr {$x < $west_branch ? "registers" : "switch"}]
  }
  dict lappend region_pins $region $iterm
}
set taps [dict create]
set tap_nets {}
dict for {region iterms} $region_pins {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set tap_x [expr {min(max([ord::dbu_to_microns [expr {int([mean_of $xs])}]], [lindex $column_um 0]), [lindex $column_um 3])}]
  set tap_net [trunk_buffer clk_tap_$region $::env(CTS_BUF_LIST) $tap_x $spine_y $spine_net]
  move_clock_pins $iterms $tap_net
  dict set taps $region [$block findInst clk_tap_$region]
  lappend tap_nets [$tap_net getName]
  puts [format "tap %s at x %.1f: %d sinks" $region $tap_x [llength $iterms]]
}

# Tap cfg_clk the same way
set config_net [$block findNet cfg_clk]
set config_iterms [lmap iterm [$config_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set xs [lmap iterm $config_iterms {lindex [[$iterm getInst] getLocation] 0}]
set ys [lmap iterm $config_iterms {lindex [[$iterm getInst] getLocation] 1}]
set tap_net [trunk_buffer cfg_clk_tap $::env(CTS_BUF_LIST) [ord::dbu_to_microns [expr {int([mean_of $xs])}]] \
  [ord::dbu_to_microns [expr {int([mean_of $ys])}]] $config_net]
move_clock_pins $config_iterms $tap_net
dict set taps cfg_clk [$block findInst cfg_clk_tap]
lappend tap_nets [$tap_net getName]
puts "cfg_clk tap: [llength $config_iterms] sinks"

# Build the trees below the taps, the clock gates and cfg_clk
# Nets behind a clock gate get a tree only when listed. The builder splits the list on spaces, so the
# escaped names go in as a plain string. The double-spacing rules are left off, as in the tile,
# because global routing overflowed with them.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gate_nets [$net getName]
    }
  }
}
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -clk_nets [join [concat $tap_nets $gate_nets] " "] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none
source flow/scripts/join_regions.tcl
detailed_placement -max_displacement {4000 800}

# Balance the gated registers
set_propagated_clock [all_clocks]
set gate_tree_tops [clock_tree_tops $clock_net gate]
puts "Gate tree tops: [llength $gate_tree_tops]"
balance_clock_groups $gate_tree_tops ungated_registers gated_registers $::env(CTS_DELAY_BUF) \
  $::env(CTS_BALANCE_STEP) 8

# Delay each tap to the tiles' registers
# A tile's registers are clocked the view's clock-tree path after its pin, so the spine's registers
# aim at the mean tile pin arrival plus that path. cfg_clk aims at the same arrival, because the two
# clocks' edges are aligned at the ports and the paths between them are timed.
estimate_parasitics -placement
set tile_pin_names [lmap iterm $tile_pins {expr {"[[$iterm getInst] getName]/clk"}}]
set tile_insertion [view_clock_tree_path [lsearch -inline -glob $::env(SLOW_LIB_FILES) */tile_slow.lib]]
set target [expr {[mean_pin_arrival $tile_pin_names] + $tile_insertion}]
puts [format "Spine target: tile pins at %.1f ps plus %.1f ps inside the tile" [mean_pin_arrival $tile_pin_names] $tile_insertion]
set register_pins [dict create]
set register_kinds [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set group [$inst getGroup]
  if {[get_full_name $clocks] eq "cfg_clk"} {
    set region cfg_clk
  } elseif {$group ne "NULL"} {
    set region [$group getName]
  } else {
    set region [expr {[ord::dbu_to_microns [lindex [$inst getLocation] 0]] < $west_branch ? "registers" : "switch"}]
  }
  dict lappend register_pins $region [$inst getName]/CLK
  set kind [expr {[clock_gate_above [[$inst findITerm CLK] getNet]] eq "" ? "ungated" : "gated"}]
  dict lappend register_kinds $region,$kind [$inst getName]/CLK
}

# Bring each region's ungated registers to its gated ones
# The gated rows come a gate and its tree later than the registers on the tap's own tree, which
# leaves short paths from the ungated registers short of hold.
dict for {region tap} $taps {
  if {![dict exists $register_kinds $region,gated] || ![dict exists $register_kinds $region,ungated]} {
    continue
  }
  set gated_mean [mean_pin_arrival [dict get $register_kinds $region,gated]]
  set tops [clock_tree_tops [[$tap findITerm Y] getNet] other]
  puts [format "Region %s: gated registers at %.1f ps, %d register trees" $region $gated_mean [llength $tops]]
  delay_tops_to $tops [dict get $register_kinds $region,ungated] $gated_mean $::env(CTS_DELAY_BUF) \
    $::env(CTS_BALANCE_STEP) 8
}
dict for {region tap} $taps {
  if {![dict exists $register_pins $region]} {
    puts "tap $region clocks no register directly, left as built"
    continue
  }
  delay_tops_to [list $tap] [dict get $register_pins $region] $target $::env(CTS_DELAY_BUF) $::env(CTS_BALANCE_STEP) 8
}
source flow/scripts/join_regions.tcl
detailed_placement -max_displacement {4000 800}

# Time the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC_FILE)
# Release scan_en again, as flow/scripts/load.tcl does after its own read.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Tree before repair"
report_clock_groups
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# Rebuild the reset trees that setup repair left, before hold repair pads them
# flow/scripts/reset_tree.tcl gives the reason. Legalized and estimated again, so that hold repair times
# the new buffers where they sit.
source flow/scripts/reset_tree.tcl
puts "Reset trees: [rebuild_reset_tree {rst_n cfg_rst_n}] cells added"
source flow/scripts/join_regions.tcl
detailed_placement -max_displacement {4000 800}
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# Legalize inside the regions
source flow/scripts/join_regions.tcl
detailed_placement -max_displacement {4000 800}
check_placement -verbose

# Report the tree
estimate_parasitics -placement
puts "Tree after repair"
report_clock_groups
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(STAGE_OUTPUT)
