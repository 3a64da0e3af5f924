# Scan stitching by location

source flow/scripts/load.tcl
source flow/scripts/scan_chain.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set count [llength $flops]
puts "stitching $count flops into $chains chains"

# Split the flops west to east into chains of equal length
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {($count + $chains - 1) / $chains}]

# Order each chain as a loop that starts and ends at the spine edge
# A chain runs north through the west half of its strip and back south through the east half, in
# row bands of alternating direction, so that both of its ends are near the scan pins.
set band [expr {10 * [$db getDbuPerMicron]}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $members] / 2}]
  set north [lrange $members 0 [expr {$half - 1}]]
  set south [lrange $members $half end]
  set order {}
  foreach {column direction} [list $north increasing $south decreasing] {
    set keyed {}
    foreach flop $column {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    foreach entry [lsort -integer -$direction -index 1 $keyed] {
      lappend order [lindex $entry 0]
    }
  }

  # Wire the chain and place its scan_out buffer beside the pin
  set buffer [stitch_chain $chain $order]
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [$db getDbuPerMicron]}]
  $buffer setPlacementStatus PLACED

  puts "chain $chain: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

write_db $::env(STAGE_OUTPUT)
