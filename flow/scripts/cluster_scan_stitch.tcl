# Cluster scan stitching by clock and location

source flow/scripts/load.tcl
source flow/scripts/scan_chain.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$db getDbuPerMicron]

# Clock port behind a clock pin
# The net is followed back through buffers and clock gates to the port that drives it.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Order flops as a snake of narrow columns
# Columns run west to east or back, and alternate between northward and southward within.
set column_width [expr {2 * $dbu}]
proc snake {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $::column_width}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  return [lmap entry [lsort -integer -$direction -index 1 $keyed] {lindex $entry 0}]
}

# Sort the cluster's own scan flops by clock port
# The tiles stitch chains 0 to 15 themselves, and the cluster's chains follow them, one for each clock.
set first_chain [expr {$::env(SCAN_CHAINS) - [llength $::env(SCAN_CLOCKS)]}]
set members {}
foreach clock $::env(SCAN_CLOCKS) {
  dict set members $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $members $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  set box [$inst getBBox]
  dict lappend members $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach clock $::env(SCAN_CLOCKS) {
  set chain [expr {$first_chain + [lsearch -exact $::env(SCAN_CLOCKS) $clock]}]
  set flops [dict get $members $clock]
  if {[llength $flops] == 0} {
    error "no scan flops on $clock for chain $chain"
  }

  # Loop from the west edge and back
  # The chain runs east through the south half of its flops and returns west through the north half,
  # so that both ends are near the scan pins on the west edge.
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set order [concat [snake [lrange $flops 0 [expr {$half - 1}]] increasing] [snake [lrange $flops $half end] decreasing]]

  # Wire the chain and place its scan_out buffer beside the pin
  set buffer [stitch_chain $chain $order]
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  $buffer setLocation [expr {[$pin_box xMax] + $dbu}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  puts "chain $chain on $clock: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

write_db $::env(STAGE_OUTPUT)
