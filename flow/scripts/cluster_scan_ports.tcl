# Scan port repeaters between the cluster's scan ports and the tiles, on the routed database
#
# Flat timing of run cluster route 9 at SS (both netlists, each tile copy's SPEF) missed setup on four
# scan paths between the cluster's scan ports and the tiles, by up to 14.5 ps, where the cluster's own
# sign-off, on the tile's views, met them by 18 ps:
# - The tile's views give each input's checks as one value, taken at an ideal input edge. A tile's
#   scan_in pin leads to a chain of BUFx2 hold buffers, whose delay grows with the edge that reaches
#   them. The last repeater of scan_in[6] drove 142 um of wire to tile 3 and reached its pin with a
#   136 ps edge; the first hold buffer behind the pin then took 61 ps, which the view does not show.
# - Chains under 300 um are left to repair (flow/scripts/cluster_detail_place.tcl), which drove them
#   with BUFx2 cells: wire2405 took 131 ps to bring scan_in[2] to tile 1 with a 155 ps edge.
# - A tile's scan_out pin is driven by a BUFx2 in the tile, which drove up to 22 fF of the cluster's
#   wire and BUFx2 repeaters on the way to the port (scan_out[13] and scan_out[4]).
# This stage rebuilds those chains' drive, and then runs the ECO script on the result, which judges
# timing on the extracted wires, repairs as in the other passes and routes every net without wires:
# - every buffer of a chain between a scan port and a tile is sized to SCAN_PORT_BUFFER, or, if it is
#   stronger (BUFx16f, BUFx24), swapped to the SLVT master of its own size;
# - where a chain's last repeater drives more than SCAN_PORT_SEGMENT um of wire to a tile's scan_in
#   pin, a repeater goes halfway along it;
# - where a tile's scan_out pin drives more than SCAN_PORT_SEGMENT um of wire, a repeater goes beside
#   the pin, so that the tile's own output buffer drives a short wire and one input.
# The cells are set don't-touch, as the long chains are at detailed placement.

set report_dir [file dirname $::env(STAGE_OUTPUT)]
set stem [file rootname [file rootname [file tail $::env(STAGE_OUTPUT)]]]
foreach name {SCAN_PORT_BUFFER SCAN_PORT_SEGMENT} {
  if {![info exists ::env($name)]} {
    error "the scan port stage needs $name"
  }
}
set buffer_master $::env(SCAN_PORT_BUFFER)
set segment_limit $::env(SCAN_PORT_SEGMENT)

set ::clock_tree_built 1
source flow/scripts/load.tcl
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}]
}

proc is_tile {inst} {
  return [[$inst getMaster] isBlock]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "no place for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list [um $x] [um $y]]
}

proc signal_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Chains from scan_in ports to tiles: {port buffers tile_pin}, buffers from the port down
# Chains from tiles to scan_out ports: {port buffers tile_pin}, buffers from the tile down
set in_chains {}
set out_chains {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[string match {scan_in\[*\]} $port]} {
    set buffers {}
    set net [$bterm getNet]
    while {1} {
      set loads [signal_loads $net]
      if {[llength $loads] != 1} {
        set end ""
        break
      }
      set end [lindex $loads 0]
      if {![is_buffer [$end getInst]]} {
        break
      }
      lappend buffers [$end getInst]
      set net [[[$end getInst] findITerm Y] getNet]
    }
    if {$end ne "" && [is_tile [$end getInst]]} {
      lappend in_chains [list $port $buffers $end]
    }
  } elseif {[string match {scan_out\[*\]} $port]} {
    set buffers {}
    set net [$bterm getNet]
    while {1} {
      set driver [signal_driver $net]
      if {$driver eq "" || ![is_buffer [$driver getInst]]} {
        break
      }
      set buffers [linsert $buffers 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver ne "" && [is_tile [$driver getInst]]} {
      lappend out_chains [list $port $buffers $driver]
    }
  }
}
puts "Scan port chains: [llength $in_chains] from scan_in ports to tiles, [llength $out_chains] from tiles to scan_out ports"
if {[llength $in_chains] != 16 || [llength $out_chains] != 16} {
  error "expected 16 chains each way between the scan ports and the tiles"
}

# Record every cell's place, so that the changed cells can be found and legalized
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Size the chains' buffers
set resized 0
set chain_cells {}
foreach chain [concat $in_chains $out_chains] {
  lassign $chain port buffers pin
  foreach inst $buffers {
    lappend chain_cells [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx(16f|24)_} $master]} {
      # A stronger buffer keeps its size, on an SLVT master of the same outline: in the first try of
      # this stage a BUFx16f cut to BUFx12f drove 248 um of wire to the next repeater with a 403 ps edge.
      regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_SL target
    } else {
      set target $buffer_master
    }
    if {$master ne $target} {
      $inst setDoNotTouch 0
      replace_cell [$inst getName] $target
      incr resized
    }
  }
}
puts "Chain buffers sized to $buffer_master or an SLVT master of their own size: $resized of [llength $chain_cells]"

# Repeaters on the wires at the tiles' pins
set inserted 0
proc insert_repeater {net_name load_pins x y} {
  global buffer_master inserted chain_cells
  # insert_buffer may add a suffix to the name that it is given, so the cell is found by its prefix,
  # which ends in a letter so that no other repeater's name begins with it.
  set base scan_port_repeater_${inserted}x
  insert_buffer -net [sta::find_net $net_name] -load_pins $load_pins -buffer_cell $buffer_master \
    -location [list $x $y] -buffer_name $base -net_name scan_port_net${inserted}x
  set found [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $base* [$inst getName]] ? [$inst getName] : [continue]}
  }]
  if {[llength $found] != 1} {
    error "insert_buffer made [llength $found] cells named after $base: $found"
  }
  lappend chain_cells [lindex $found 0]
  incr inserted
}

foreach chain $in_chains {
  lassign $chain port buffers pin
  set net [$pin getNet]
  set driver [signal_driver $net]
  if {$driver eq ""} {
    error "$port: the net at [[$pin getInst] getName]/[[$pin getMTerm] getName] has no driving cell"
  }
  lassign [iterm_xy $driver] x0 y0
  lassign [iterm_xy $pin] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set tile_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]
  if {$length > $segment_limit} {
    insert_repeater [$net getName] [list [sta::find_pin $tile_pin]] [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
    puts [format "%s: %.0f um from %s to %s, repeater halfway" $port $length [[$driver getInst] getName] $tile_pin]
  } else {
    puts [format "%s: %.0f um from %s to %s" $port $length [[$driver getInst] getName] $tile_pin]
  }
}

foreach chain $out_chains {
  lassign $chain port buffers pin
  set net [$pin getNet]
  set loads [signal_loads $net]
  set tile_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]
  lassign [iterm_xy $pin] x0 y0
  set length 0.0
  foreach load $loads {
    lassign [iterm_xy $load] x1 y1
    set length [expr {max($length, abs($x1 - $x0) + abs($y1 - $y0))}]
  }
  if {$length > $segment_limit} {
    # Beside the pin, 2 um towards the farthest load; the legalizer takes it to the nearest row.
    set far [lindex [lsort -real -decreasing -index 0 [lmap load $loads {
      lassign [iterm_xy $load] x1 y1
      list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $x1 $y1
    }]] 0]
    lassign $far d x1 y1
    set x [expr {$x0 + 2.0 * ($x1 - $x0) / $d}]
    set y [expr {$y0 + 2.0 * ($y1 - $y0) / $d}]
    set pins [lmap load $loads {sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]}]
    insert_repeater [$net getName] $pins $x $y
    puts [format "%s: %s drives %.0f um, repeater beside the pin" $port $tile_pin $length]
  } else {
    puts [format "%s: %s drives %.0f um" $port $tile_pin $length]
  }
}
puts "Repeaters inserted at tile pins: $inserted"

# Supplies, then don't-touch
# global_connect leaves a don't-touch cell alone, so the supplies are joined first.
global_connect
foreach name $chain_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [[$iterm getMTerm] getName] of $name is on no net"
    }
  }
}

# Legalize the new and resized cells, with every other cell locked
remove_fillers
set_placement_padding -global -left 0 -right 0
if {[llength [$block getGroups]] > 0} {
  source flow/scripts/join_regions.tcl
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength [$block getGroups]] > 0} {
  detailed_placement -max_displacement {4000 800}
} else {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# The chains' nets are set don't-touch too: the ECO script's repair_design judges the nets without
# wires on the placement estimate, and on a net between two don't-touch cells it stopped with RSZ-3006
# (no buffer can go before a don't-touch load) in the first try of this stage.
set chain_nets [dict create]
foreach name $chain_cells {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set chain_nets [$net getName] $net
    }
  }
}
dict for {name net} $chain_nets {
  $net setDoNotTouch 1
}
puts "Chain cells and nets set don't-touch: [llength $chain_cells] and [dict size $chain_nets]"

# Take the wires off every net of a changed or new cell
set unrouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
}
puts "Wires taken off the changed cells' nets: $unrouted"

# The ECO script times, repairs and routes the result in a session of its own
set edited $report_dir/${stem}_edit.odb
write_db $edited
set ::env(STAGE_INPUT) $edited
puts "Running the ECO script on $edited"
exec openroad -exit -no_init -threads [ord::thread_count] flow/scripts/eco.tcl >@ stdout 2>@ stderr
file delete $edited
