# Floorplan and scan check

set level $::env(CHECK_LEVEL)
source $::env(FLOW_VARS)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set failures 0
set passes 0

proc verdict {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Read the routing limits of the level
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits -> top_supply_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Routing layers
verdict routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "flow routes signals up to $::env(MAX_ROUTING_LAYER), limit $top_layer"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      set limit [expr {$supply ? [[$tech findLayer $top_supply_layer] getRoutingLevel] : $top_level}]
      if {[$layer getRoutingLevel] > $limit} {
        lappend high "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
verdict pin_layers [expr {[llength $high] == 0}] "[llength $high] pins above the limit [lrange $high 0 4]"

# Macro orientation
set width [um [[$block getDieArea] dx]]
set height [um [[$block getDieArea] dy]]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
    lappend banks $inst
  }
}
set misplaced {}
set west 0
set east 0
foreach bank $banks {
  set box [$bank getBBox]
  if {[$box xMin] == 0 && [$bank getOrient] eq "MY"} {
    incr west
  } elseif {[$box xMax] == [[$block getDieArea] xMax] && [$bank getOrient] eq "R0"} {
    incr east
  } else {
    lappend misplaced "[$bank getName] [$bank getOrient] at [um [$box xMin]]"
  }
  if {[um [$box yMin]] < $::env(SPINE_BAND_HEIGHT)} {
    lappend misplaced "[$bank getName] in the spine band"
  }
}
verdict macro_orientation [expr {$west == 4 && $east == 4 && [llength $misplaced] == 0}] \
  "$west flush west in MY, $east flush east in R0 [lrange $misplaced 0 3]"

# Keep-outs
# No standard cell may sit in a bank's pin-side halo or in the rows below the lowest banks.
set keepouts {}
foreach bank $banks {
  set box [$bank getBBox]
  set halo [expr {round($::env(BANK_PIN_HALO) * $dbu)}]
  set edge [expr {round($::env(BANK_EDGE_HALO) * $dbu)}]
  if {[$bank getOrient] eq "MY"} {
    lappend keepouts [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lappend keepouts [list [$box xMin] [expr {[$box yMin] - $edge}] [$box xMax] [$box yMin]]
}
set intruders {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keepouts [expr {[llength $intruders] == 0}] "[llength $intruders] cells in bank halos [lrange $intruders 0 3]"

# Utilization of the free area
# The outline is sized for 56% once the tree, repair and hold buffers are in, so a placed design
# sits below it by up to that growth.
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$cell_area / $free}]
verdict utilization [expr {$utilization <= 0.56 && $utilization >= 0.56 / 1.3}] \
  [format "%.1f%% of %.0f um2 free, target 56%%" [expr {100 * $utilization}] $free]

# Pin sides
# Every signal pin is on the spine edge, which is the south edge of the tile.
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if {[[$bpin getBBox] yMin] != 0} {
      lappend off_edge [$bterm getName]
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend off_edge "[$bterm getName] (unplaced)"
  }
}
verdict pin_sides [expr {[llength $off_edge] == 0}] "[llength $off_edge] signal pins off the south edge [lrange $off_edge 0 3]"

# Scan enable
# Every scan flop and clock gate takes scan_en, directly or through buffers.
set enabled {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      dict set enabled [$inst getName] [$iterm getMTerm]
    }
  }
}
set flops {}
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend flops [$inst getName]
  }
  if {[string match SDFH* $name] || [string match ICG* $name]} {
    if {![dict exists $enabled [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
verdict scan_enable [expr {[llength $missing] == 0}] "[llength $missing] scan flops or gates without scan_en [lrange $missing 0 3]"

# Chains
# Follow each chain from scan_in through SI and QN, across buffers, to scan_out.
proc next_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

set stitched {}
set chains 0
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set loads [lsearch -all -inline -index 0 [next_loads $net] flop]
    set ports [lsearch -all -inline -index 0 [next_loads $net] port]
    if {[llength $loads] == 0} {
      set end [lindex $ports 0 1]
      break
    }
    if {[llength $loads] > 1} {
      lappend broken "chain $chain forks after $length flops"
      break
    }
    set inst [lindex $loads 0 1]
    if {[dict exists $stitched [$inst getName]]} {
      lappend broken "chain $chain loops at [$inst getName]"
      break
    }
    dict set stitched [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at '$end' after $length flops"
  }
  puts "chain $chain: $length flops"
}
set unstitched [expr {[llength $flops] - [dict size $stitched]}]
verdict chains [expr {$chains == $::env(SCAN_CHAINS) && $unstitched == 0 && [llength $broken] == 0}] \
  "$chains chains, [dict size $stitched] of [llength $flops] flops stitched [lrange $broken 0 3]"

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
