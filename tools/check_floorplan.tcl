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

if {$level eq "tile"} {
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
} else {
  # Outline
  # Width and height are multiples of the bump pitch, so every copy sees the same bumps.
  set width [um [[$block getDieArea] dx]]
  set height [um [[$block getDieArea] dy]]
  set pitch $::env(BUMP_PITCH)
  verdict outline [expr {abs($width / $pitch - round($width / $pitch)) < 1e-6 && abs($height / $pitch - round($height / $pitch)) < 1e-6}] \
    [format "%.3f x %.3f um, bump pitch %g um" $width $height $pitch]

  # Tile orientation
  # Tiles 0 to 3 sit flush south and 4 to 7 flush north, west to east, each with its pins facing the spine.
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TILE_MASTER) && [regexp {([0-9]+)$} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }
  set misplaced {}
  set die_top [[$block getDieArea] yMax]
  foreach index [lsort -integer [dict keys $tiles]] {
    set inst [dict get $tiles $index]
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    if {$index < 4} {
      set ok [expr {[$box yMin] == 0 && [$pin yMax] == [$box yMax]}]
    } else {
      set ok [expr {[$box yMax] == $die_top && [$pin yMin] == [$box yMin]}]
    }
    if {!$ok} {
      lappend misplaced "u_tile$index [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]"
    }
  }
  set wide {}
  foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
    if {![dict exists $tiles $west] || ![dict exists $tiles $east]} {
      continue
    }
    set gap [um [expr {[[[dict get $tiles $east] getBBox] xMin] - [[[dict get $tiles $west] getBBox] xMax]}]]
    if {$gap < 0 || $gap > $::env(TILE_CHANNEL) + 1e-6} {
      lappend wide [format "%d-%d %.3f um" $west $east $gap]
    }
  }
  verdict macro_orientation [expr {[dict size $tiles] == 8 && [llength $misplaced] == 0 && [llength $wide] == 0}] \
    "[dict size $tiles] tiles, [llength $misplaced] not facing the spine [lrange $misplaced 0 3], [llength $wide] channels over $::env(TILE_CHANNEL) um [lrange $wide 0 3]"

  # Spine and mesh channel
  set spine_bottom [[[dict get $tiles 0] getBBox] yMax]
  set spine_top [[[dict get $tiles 4] getBBox] yMin]
  set channel_west [[[dict get $tiles 5] getBBox] xMax]
  set channel_east [[[dict get $tiles 6] getBBox] xMin]

  # Cell placement
  # Every standard cell but the taps sits in the spine or the mesh channel, and every member of a
  # region inside it.
  set stray {}
  set outside {}
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    set in_spine [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
    set in_channel [expr {[$box xMin] >= $channel_west && [$box xMax] <= $channel_east && [$box yMin] >= $spine_bottom}]
    if {!$in_spine && !$in_channel} {
      lappend stray [$inst getName]
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      set region [lindex [[$group getRegion] getBoundaries] 0]
      if {[$box xMin] < [$region xMin] || [$box xMax] > [$region xMax] || [$box yMin] < [$region yMin] || [$box yMax] > [$region yMax]} {
        lappend outside [$inst getName]
      }
    }
  }
  verdict placement [expr {[llength $stray] == 0 && [llength $outside] == 0}] \
    [format "%.0f um2 of cells, %d outside the spine and mesh channel %s, %d outside their region %s" \
      $cell_area [llength $stray] [lrange $stray 0 2] [llength $outside] [lrange $outside 0 2]]

  # Pin sides
  # Mesh pins are on the north edge above the mesh channel, every other signal pin on the west edge
  # beside the spine.
  set off_edge {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend off_edge "[$bterm getName] (unplaced)"
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[string match mesh_* [$bterm getName]]} {
        set ok [expr {[$box yMax] == $die_top && [$box xMin] >= $channel_west && [$box xMax] <= $channel_east}]
      } else {
        set ok [expr {[$box xMin] == 0 && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
      }
      if {!$ok} {
        lappend off_edge [$bterm getName]
      }
    }
  }
  verdict pin_sides [expr {[llength $off_edge] == 0}] "[llength $off_edge] signal pins off their edge [lrange $off_edge 0 3]"
}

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
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
        lappend found [list block $inst $bit]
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
  set blocks_crossed 0
  set end ""
  while {$net ne "NULL"} {
    set loads [lsearch -all -inline -index 0 [next_loads $net] flop]
    set ports [lsearch -all -inline -index 0 [next_loads $net] port]
    set blocks [lsearch -all -inline -index 0 [next_loads $net] block]
    if {[llength $loads] == 0 && [llength $blocks] == 1} {
      # A chain through a hardened block continues at the block's scan_out of the same bit.
      lassign [lindex $blocks 0] kind inst bit
      incr blocks_crossed
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      continue
    }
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
  puts "chain $chain: $length flops, $blocks_crossed blocks"
}
set unstitched [expr {[llength $flops] - [dict size $stitched]}]
verdict chains [expr {$chains == $::env(SCAN_CHAINS) && $unstitched == 0 && [llength $broken] == 0}] \
  "$chains chains, [dict size $stitched] of [llength $flops] flops stitched [lrange $broken 0 3]"

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
