# Cluster detailed placement

source flow/scripts/load.tcl

# Size the scan inputs' repeater chains to the east tiles for their route
# The scan_in ports at the west edge reach the east tiles over about 465 um: an input buffer, then
# repair_design's long-wire repeaters, BUFx16f about every 110 um, which the router puts on M6. In run
# cluster sign-off 2 these ports missed setup by up to 13.7 ps before any ECO (record Cluster slack
# analysis 1). On M6 a BUFx12f is faster than a BUFx16f, whose larger input capacitance slows the stage
# before it. Repair never sizes a buffer down and times these nets on average RC, so the chains are
# sized here and set don't-touch, which keeps the clock-tree, route and ECO repair off them. Chains to
# the middle tiles (about 340 um) were left to repair up to run cluster route 6, and in run
# cluster sign-off 4 scan_in[5] into tile 2's scan_in[1] missed setup by 6.8 ps after the ECO, so the
# chains of 300 um and more are sized; those to the west tiles (about 220 um and less) are left to repair.
set scan_chain_buffer BUFx12f_ASAP7_75t_SL
set scan_chain_min_length 300.0
set scan_chain_cells {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} {
    continue
  }
  # The port's chain: buffers with one load each, up to the first load that is not a buffer
  set chain {}
  set net [$bterm getNet]
  while {1} {
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] != 1} {
      set sink ""
      break
    }
    set sink [lindex $sinks 0]
    set cell [sta::find_liberty_cell [[[$sink getInst] getMaster] getName]]
    if {$cell eq "NULL" || $cell eq "" || ![$cell is_buffer]} {
      break
    }
    lappend chain [$sink getInst]
    set net [[[$sink getInst] findITerm Y] getNet]
  }
  if {$sink eq "" || [llength $chain] == 0} {
    continue
  }
  lassign [[[lindex $chain 0] findITerm A] getAvgXY] ok x0 y0
  lassign [$sink getAvgXY] ok x1 y1
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$length < $scan_chain_min_length} {
    continue
  }
  foreach inst $chain {
    if {[[$inst getMaster] getName] ne $scan_chain_buffer} {
      replace_cell [$inst getName] $scan_chain_buffer
    }
    lappend scan_chain_cells [$inst getName]
  }
  puts [format "scan chain %s: %d buffers over %.0f um to %s/%s, sized %s and set dont_touch" [$bterm getName] \
    [llength $chain] $length [[$sink getInst] getName] [[$sink getMTerm] getName] $scan_chain_buffer]
}

# Supplies of the resized buffers, then don't-touch
# buffer_ports and repair_design make cells whose supply pins are on no net until global_connect, and
# global_connect leaves a don't-touch cell alone (both seen in a scratch session on a placed tile), so
# the final stage's global_connect did not reach the chains' input buffers: in run cluster sign-off 4
# the grid check found 32 supply pins of port buffers on no net. The supplies are joined here, before
# the cells are set don't-touch.
global_connect
foreach name $scan_chain_cells {
  set_dont_touch [get_cells $name]
}
set unpowered 0
foreach name $scan_chain_cells {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "$unpowered supply pins of the scan_in chain buffers are on no net"
}
puts "scan_in chain buffers: [llength $scan_chain_cells], every supply pin on a net"

source flow/scripts/join_regions.tcl

# Legalize
# Repair puts buffers of long nets on their straight line, which can lie over a tile, far from any
# row, so the displacement limit covers the height of a tile. optimize_mirroring is left out, because
# it stops on a core whose rows were cut to the spine and the mesh channel.
detailed_placement -max_displacement {4000 800}
check_placement -verbose
write_db $::env(STAGE_OUTPUT)

# Placed timing at the slow corner
# The tiles are timed by their views, so these paths end at the tile pins.
estimate_parasitics -placement
puts "constraints: $::env(FLOW_SDC_FILE) with scan_en released"
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Functional mode alone
# The flow times the shift paths into every SI at the core clock. With scan_en held at 0, as
# sign-off's func mode holds it, the report shows the functional paths alone.
puts "constraints: $::env(FLOW_SDC_FILE) with scan_en held at 0"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_worst_slack -max
report_tns -max
report_design_area
