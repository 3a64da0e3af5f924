# Timing ECO on the routed database

set report_dir [file dirname $::env(STAGE_OUTPUT)]
# Reports and side files are named after the stage's database: 5_3_eco.odb gives 5_3_eco_*.
set stem [file rootname [file rootname [file tail $::env(STAGE_OUTPUT)]]]
set start [clock seconds]

# Settings a level may leave unset
foreach {name value} [list ECO_WIRE_CAP_SCALE 1.0 ECO_DRT_END_ITERATION $::env(DRT_END_ITERATION) \
  GRT_CRITICAL_NETS 0 ECO_SLEW_MARGIN 0 ECO_CAP_MARGIN 0 ECO_SPLIT_WIRE_DELAY 0 ECO_SPLIT_REACH 0] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# Extract the routed wires
# Extraction rewrites every wire of the database that it reads and drops the router's patches, so the
# input is extracted in a session of its own and this one keeps the wires as routed.
set before_spef $report_dir/${stem}_before.spef
set ::env(ECO_SPEF) $before_spef
puts "Extracting $::env(STAGE_INPUT) in a separate session"
exec openroad -exit -no_init -threads [ord::thread_count] flow/scripts/eco_extract.tcl >@ stdout 2>@ stderr

set ::clock_tree_built 1
source flow/scripts/load.tcl
set_propagated_clock [all_clocks]

# Read both corners' parasitics
# Each corner reads the SPEF on its own, or the fast corner's hold is timed on the slow one's load.
read_spef -corner slow $before_spef
read_spef -corner fast $before_spef

# Read the constraints again on the extracted wires
# The SDC measures the port budgets from the register whose clock arrival is nearest the registers'
# mean, which load.tcl found before any parasitics were read. On the tile of run tile route 8 it
# chose a register at 233 ps where sign-off, on the extraction, chose one at 246 ps: the ECO repaired
# the link input paths against a budget 12 ps looser than sign-off's, which they then missed by
# 7.7 ps (run tile sign-off 8).
proc reread_constraints {} {
  read_sdc $::env(FLOW_SDC_FILE)
  # Release scan_en again, as flow/scripts/load.tcl does after its own read.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}
reread_constraints

proc report_eco_timing {title} {
  puts $title
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  puts "Max slew violations: [sta::max_slew_violation_count]"
  puts "Max capacitance violations: [sta::max_capacitance_violation_count]"
  report_check_types -max_capacitance -violators
}

report_eco_timing "Timing before the ECO"

# Record every cell's place and every net's pins
proc cell_place {inst} {
  return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set ::cells_before [dict create]
foreach inst [$block getInsts] {
  dict set ::cells_before [$inst getName] [cell_place $inst]
}
set ::nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set ::nets_before [$net getName] [net_pins $net]
  }
}

# Take the wires off every net whose pins changed or moved
# The nets are collected in ::eco_nets across calls, and the count of wires taken off is returned.
set ::eco_nets [dict create]
proc remove_changed_wires {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] eq [cell_place $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::eco_nets [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net])} {
      dict set ::eco_nets $name 1
    }
  }
  set removed 0
  foreach name [dict keys $::eco_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return $removed
}

remove_fillers

# Estimate the changed nets from placement
# The global router holds no routes for a routed database, so the nets that repair changes are
# estimated on Steiner trees. Setting the source alone keeps every other net's extracted parasitics,
# which estimate_parasitics -placement would overwrite.
est::set_parasitics_src placement

# Scale the estimate's wire capacitance to the extraction's
set scene [sta::cmd_scene]
set micron [sta::distance_ui_sta 1.0]
set resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * $micron}]]
set capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * $micron * $::env(ECO_WIRE_CAP_SCALE)}]]
set_wire_rc -signal -resistance $resistance -capacitance $capacitance

# Release the tie cells' constants for repair_design
# Synthesis left trees of buffers and gates behind a TIEHI in u_regfile, whose long constant nets break
# the slew limit, and repair_design skips constant nets. The ties are set to don't-care for
# repair_design only and given their values back after it.
set ties [get_cells -quiet -hierarchical -filter "ref_name=~TIE*"]
if {[llength $ties] > 0} {
  set_logic_dc [get_pins -of_objects $ties -filter "direction==output"]
}

# Repair slew and capacitance
# The changed nets are judged on estimates, so a level may ask for margins on the limits.
repair_design -max_utilization $::env(ECO_MAX_UTILIZATION) -slew_margin $::env(ECO_SLEW_MARGIN) \
  -cap_margin $::env(ECO_CAP_MARGIN)

foreach tie $ties {
  set pin [get_pins -of_objects $tie -filter "direction==output"]
  if {[string match TIEHI* [get_property $tie ref_name]]} {
    set_logic_one $pin
  } else {
    set_logic_zero $pin
  }
}
report_eco_timing "Timing after repair_design"

# Split the loads of nets that still break the slew limit
# repair_design judges a net that keeps its wires on its extraction, but a net that it buffers on the
# placement estimate, and in run tile route 7 it left one net of the vector register file (a BUFx6f
# driving 26 inputs over 40 fF of wire) with 18 loads over the limit. The pins that the timer still
# reports over the limit are gathered by net, and each such net's loads are cut by location (median
# cuts until a group has at most 8 loads and spans at most 20 um), each group of two or more driven by
# an SLVT BUFx4f at its centroid (record Tile ECO 5 and 6).
source flow/scripts/reset_tree.tcl
proc slew_violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set split_nets [dict create]
set slew_nets [dict create]
foreach name [slew_violating_pins] {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    if {[llength [get_ports -quiet $name]] == 1} {
      puts "Slew split leaves port $name to the level above"
      continue
    }
    error "slew report names $name, which is neither a pin nor a port"
  }
  set net [$pin net]
  if {$net ne "" && $net ne "NULL"} {
    dict set split_nets [get_full_name $net] 1
    dict set slew_nets [get_full_name $net] 1
  }
}
# Nets on setup-critical paths with a long wire are cut the same way. With ECO_SPLIT_WIRE_DELAY set
# (ps), each path under the setup margin (ECO_SETUP_MARGIN, else the flow's SETUP_SLACK_MARGIN) is
# walked, and a net of two or more loads whose wire delay from its driver to a load on the path
# exceeds the setting is split. In run tile route 10 a BUFx24 drove 82 loads of the link input
# queue's write enable over 77 fF; the far loads saw 79 ps of wire delay and a 240 ps edge, under the
# slew limit, and every path that still missed setup after both passes ran through it.
if {$::env(ECO_SPLIT_WIRE_DELAY) > 0} {
  if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set split_margin $::env(ECO_SETUP_MARGIN)
  } else {
    set split_margin $::env(SETUP_SLACK_MARGIN)
  }
  set wire_nets [dict create]
  set single_nets [dict create]
  set split_paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                     -slack_max $split_margin]
  foreach path_end $split_paths {
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [$pin is_load] && [[lindex $previous 0] is_driver]} {
        set net [$pin net]
        set delay [expr {$arrival - [lindex $previous 1]}]
        if {$net ne "" && $net ne "NULL" && $delay > $::env(ECO_SPLIT_WIRE_DELAY)} {
          set name [get_full_name $net]
          set loads [llength [get_pins -of_objects $net -filter direction==input]]
          if {$loads >= 2} {
            if {![dict exists $wire_nets $name] || [dict get $wire_nets $name] < $delay} {
              dict set wire_nets $name $delay
            }
          } elseif {$loads == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
            dict set single_nets $name $delay
          }
        }
      }
      set previous [list $pin $arrival]
    }
  }
  dict for {name delay} $wire_nets {
    puts "Wire-delay split: $name, [format %.1f $delay] ps to a load on a path under the margin"
    dict set split_nets $name 1
  }
  puts "Paths under the setup margin walked: [llength $split_paths]; nets over the wire delay: [dict size $wire_nets]"
}

# Database net of a timer's net name
# The timer names a bus bit u/net[7] where the database holds u/net\[7\], so a name that the database
# does not find is looked up through the timer's net.
proc eco_db_net {name} {
  set dbnet [[ord::get_db_block] findNet $name]
  if {$dbnet eq "NULL"} {
    set net [sta::find_net $name]
    if {$net ne "" && $net ne "NULL"} {
      set dbnet [sta::sta_to_db_net $net]
    }
  }
  return $dbnet
}

# A group far from the net's driver still hangs on one long wire: in run tile route 12 the second pass
# split a 39-load scan-enable net of the clock gates into ten groups, and the two groups 87 um from
# the driver read 410 ps edges on the routed wire (about 190 um of it) against the 320 ps limit. On a
# net split for its slew, with ECO_SPLIT_REACH set (um), each group whose centroid lies farther than
# that from the driver (Manhattan) gets a BUFx6f halfway between the two, driving the group's buffer
# or, for a group of one, its load.
set split_count 0
set reach_count 0
foreach name [dict keys $split_nets] {
  set dbnet [eco_db_net $name]
  if {$dbnet eq "NULL"} {
    error "net $name, to be split, is not in the database"
  }
  set sinks [reset_tree::sinks $dbnet]
  set groups [reset_tree::groups $sinks 8 20.0]
  set driver {}
  if {$::env(ECO_SPLIT_REACH) > 0 && [dict exists $slew_nets $name]} {
    set driver [reset_tree::driver_xy $dbnet]
  }
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 2}]] / [llength $group]}]
    set pins [lmap s $group {sta::find_pin [reset_tree::pin_name [lindex $s 0]]}]
    set far 0
    if {[llength $driver] == 2} {
      lassign $driver dx dy
      set far [expr {abs($x - $dx) + abs($y - $dy) > $::env(ECO_SPLIT_REACH)}]
    }
    if {[llength $group] >= 2} {
      set buffer [insert_buffer -net [sta::find_net $name] -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_SL \
        -location [list $x $y] -buffer_name slew_split_$split_count -net_name slew_split_net$split_count]
      set pins [list [sta::find_pin [get_full_name $buffer]/A]]
      incr split_count
    } elseif {!$far} {
      continue
    }
    if {$far} {
      insert_buffer -net [sta::find_net $name] -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_SL \
        -location [list [expr {($x + $dx) / 2.0}] [expr {($y + $dy) / 2.0}]] \
        -buffer_name slew_reach_$reach_count -net_name slew_reach_net$reach_count
      puts [format "Slew split: %s, group of %d at %.1f um from the driver, repeater halfway" $name \
        [llength $group] [expr {abs($x - $dx) + abs($y - $dy)}]]
      incr reach_count
    }
  }
  puts "Slew split: $name, [llength $sinks] loads in [llength $groups] groups"
}
puts "Slew split buffers: $split_count; repeaters halfway to far groups: $reach_count"

# Nets of one load on those paths, over the same wire delay, get a repeater halfway
# Splitting by location gives a one-load net nothing. In run tile route 12 the worst path after both
# passes (-8.95 ps) ended in the link's recv_ready register, 112 um from the gate that drives its D
# pin, with 46 ps of wire on that one net. The repeater, a BUFx6f, stands halfway between the driver
# and the load.
set repeater_count 0
if {$::env(ECO_SPLIT_WIRE_DELAY) > 0} {
  dict for {name delay} $single_nets {
    set dbnet [eco_db_net $name]
    if {$dbnet eq "NULL"} {
      error "net $name, to be repeated, is not in the database"
    }
    set driver [reset_tree::driver_xy $dbnet]
    set sinks [reset_tree::sinks $dbnet]
    if {[llength $driver] != 2 || [llength $sinks] != 1} {
      error "net $name, to be repeated, has [llength $sinks] loads and no single driver"
    }
    lassign $driver dx dy
    lassign [lindex $sinks 0] iterm x y
    insert_buffer -load_pins [list [sta::find_pin [reset_tree::pin_name $iterm]]] -buffer_cell BUFx6f_ASAP7_75t_SL \
      -location [list [expr {($x + $dx) / 2.0}] [expr {($y + $dy) / 2.0}]] \
      -buffer_name wire_repeater_$repeater_count -net_name wire_repeater_net$repeater_count
    puts [format "Wire repeater: %s, %.1f ps of wire, load %.1f um from the driver" $name $delay \
      [expr {abs($x - $dx) + abs($y - $dy)}]]
    incr repeater_count
  }
}
puts "Wire repeaters: $repeater_count"
report_eco_timing "Timing after the slew split"

# Take the wires off the nets that repair_design changed
# repair_timing times a design whose every net has wires on global routes, which this session does not
# hold, so it must find unrouted nets to keep the placement estimate.
puts "Wires taken off after repair_design: [remove_changed_wires]"

# Take the wires off the nets of the paths that miss the setup margin
# A second pass on a database that an ECO has already repaired finds every net routed, and
# repair_timing then resizes through the global router's callbacks, which hold no routes and crash
# (signal 11 in GlobalRouter::addDirtyNet). With ECO_UNROUTE_CRITICAL set, the data nets of the worst
# path to each endpoint under the margin lose their wires, so that repair times them on the scaled
# estimate and the router routes them again in their first guides.
if {[info exists ::env(ECO_UNROUTE_CRITICAL)] && $::env(ECO_UNROUTE_CRITICAL)} {
  if {![info exists ::env(ECO_SETUP_MARGIN)]} {
    set ::env(ECO_SETUP_MARGIN) $::env(SETUP_SLACK_MARGIN)
  }
  set critical_nets [dict create]
  set critical_ends 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_SETUP_MARGIN)] {
    incr critical_ends
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set net [$pin net]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      set dbnet [eco_db_net [get_full_name $net]]
      if {$dbnet ne "" && $dbnet ne "NULL" && ![$dbnet isSpecial] && [$dbnet getSigType] ne "CLOCK"} {
        dict set critical_nets [$dbnet getName] 1
      }
    }
  }
  set unrouted 0
  foreach name [dict keys $critical_nets] {
    set dbnet [$block findNet $name]
    dict set ::eco_nets $name 1
    if {[$dbnet getWire] ne "NULL"} {
      odb::dbWire_destroy [$dbnet getWire]
      incr unrouted
    }
  }
  puts "Endpoints under the setup margin: $critical_ends; wires taken off their paths' nets: $unrouted"
  report_eco_timing "Timing with the critical nets on estimates"
}
# Nothing to repair
# With no net changed, no setup endpoint under the margin and hold at its margin, the input passes
# through unchanged with its extraction. Otherwise repair_timing on a fully routed database would ask
# for global routes of the routed nets, and the stage stops.
if {[design_is_routed]} {
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $::env(SETUP_SLACK_MARGIN)}]
  set worst_setup [sta::worst_slack -max]
  set worst_hold [sta::worst_slack -min]
  if {$worst_setup < $setup_margin || $worst_hold < $::env(ECO_HOLD_MARGIN)} {
    error "repair_design changed no net, so repair_timing would ask for global routes of the routed nets\
      (setup [format %.2f $worst_setup] against $setup_margin, hold [format %.2f $worst_hold] against $::env(ECO_HOLD_MARGIN))"
  }
  puts "Nothing to repair: setup [format %.2f $worst_setup] against a margin of $setup_margin,\
    hold [format %.2f $worst_hold] against $::env(ECO_HOLD_MARGIN); the input passes through"
  write_db $::env(STAGE_OUTPUT)
  file copy -force $before_spef $report_dir/${stem}.spef
  report_design_area
  puts "ECO finished in [expr {([clock seconds] - $start) / 60}] min"
  exit
}

# Repair setup, then hold
# A level may repair setup to a margin over zero, for the delay that routing the changed nets adds to
# the estimate (ECO_SETUP_MARGIN, by default the flow's SETUP_SLACK_MARGIN).
# Setup is repaired by sizing, threshold voltage and pin swaps only. Moves that buffer, unbuffer or clone
# build nets whose routes the estimate cannot foresee. With buffering allowed, the worst path after the
# ECO ran through a buffer that setup repair had put into a u_regfile read path, and its endpoint came
# out 72 ps worse than before the ECO.
if {![info exists ::env(ECO_SETUP_MARGIN)]} {
  set ::env(ECO_SETUP_MARGIN) $::env(SETUP_SLACK_MARGIN)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -max_utilization $::env(ECO_MAX_UTILIZATION) -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION)
report_eco_timing "Timing after repair_timing, on estimates for the changed nets"

# Legalize the new and changed cells
# Every cell that repair left alone is locked for the placer, so that only the ECO's cells move.
set_placement_padding -global -left 0 -right 0
if {[llength [$block getGroups]] > 0} {
  source flow/scripts/join_regions.tcl
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name]
      && [dict get $::cells_before $name] eq [cell_place $inst]} {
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

puts "Wires taken off after legalization: [remove_changed_wires]"

# Take the wires off the nets that would stop the detailed router
# The router's first pass cuts the core into boxes of 7 gcells and keeps the routed nets. Where a routed
# wire ends exactly on a box edge over one of its pins, the box beyond the edge finds the pin without an
# access point and the router stops (DRT-1231). Such wire ends are left by the first pass of the full
# route, so these nets are routed again with the ECO's.
proc nets_ending_on_box_edges {block} {
  set grid [$block getGCellGrid]
  set edges [dict create x {} y {}]
  foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
    for {set i 7} {$i < [llength $lines]} {incr i 7} {
      dict set edges $axis [lindex $lines $i] 1
    }
  }
  set path_iter [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set ends {}
    $path_iter begin [$net getWire]
    while {[$path_iter getNextPath $path]} {
      while {[$path_iter getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [$shape getBox]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          if {[dict exists $edges x $x] || [dict exists $edges y $y]} {
            lappend ends [list $x $y]
          }
        } elseif {[$box dx] > [$box dy]} {
          foreach x [list [$box xMin] [$box xMax]] {
            if {[dict exists $edges x $x]} {
              lappend ends [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
          }
        } else {
          foreach y [list [$box yMin] [$box yMax]] {
            if {[dict exists $edges y $y]} {
              lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] $y]
            }
          }
        }
      }
    }
    set on_pin 0
    foreach end $ends {
      lassign $end x y
      foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} {
          set on_pin 1
        }
      }
    }
    if {$on_pin} {
      lappend nets $net
    }
  }
  return $nets
}

set edge_nets [nets_ending_on_box_edges $block]
foreach net $edge_nets {
  odb::dbWire_destroy [$net getWire]
  dict set ::eco_nets [$net getName] 1
}
puts "Routed nets ending on a box edge over a pin: [llength $edge_nets]"

# Take the wires off the routed nets that meet a pin away from its access points
# Each later pass of the router moves its boxes by whole gcells (the second by 2, the third by 5, and
# the passes over stubborn markers put boxes anywhere on the gcell grid), and a box that holds a routed
# wire's end on a pin must also hold one of that pin's access points, or the router stops (DRT-1231).
# The check above only covers the first pass's edges. In run tile ECO 3 the full route's wire of net639
# ends at x 57.000 um, on a gcell line that is an edge of the third pass's boxes, on the M2 of
# tail_data[60]$_DFFE_PP_/SE but 3 nm east of the pin's easternmost access point (56.997 um). The
# ECO's own markers within the margin of the box east of that line (a short of the new hold net
# net12194 at 61.41, 15.16 um and an end-of-line marker of the rerouted net5966 at 59.28, 17.46 um) made
# the router open that box, which holds the wire's end but no access point. The ECO moves no cell there
# and leaves the pin's access points as they were. 19 routed nets of the tile meet a pin in this way.
# The check here asks, for every routed wire node on a pin, that the node be at one of the pin's access
# points or share each of its gcells with the pin's preferred access point. The access points are
# computed on the legalized placement in a session of its own, so that the pins of cells near the ECO's
# cells are judged on the points that the router will use, and because the router keeps the wires that
# it read at pin access. Such nets are routed again with the ECO's.
proc gcell_span {lines v} {
  # Indices of the gcells whose closed span holds coordinate v
  set lo 0
  set hi [expr {[llength $lines] - 2}]
  while {$lo < $hi} {
    set mid [expr {($lo + $hi + 1) / 2}]
    if {[lindex $lines $mid] <= $v} {
      set lo $mid
    } else {
      set hi [expr {$mid - 1}]
    }
  }
  set cells [list $lo]
  if {$lo > 0 && [lindex $lines $lo] == $v} {
    lappend cells [expr {$lo - 1}]
  }
  return $cells
}

proc pin_shapes {iterm} {
  # The pin's routing-layer shapes as {layer xMin yMin xMax yMax}, placed
  set inst [$iterm getInst]
  lassign [$inst getOrigin] ox oy
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch $orient {
        R0 {set r [list $x0 $y0 $x1 $y1]}
        MX {set r [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]]}
        MY {set r [list [expr {-$x1}] $y0 [expr {-$x0}] $y1]}
        R180 {set r [list [expr {-$x1}] [expr {-$y1}] [expr {-$x0}] [expr {-$y0}]]}
        default {error "orientation $orient of [$inst getName]"}
      }
      lassign $r x0 y0 x1 y1
      lappend shapes [list [$layer getName] [expr {$x0 + $ox}] [expr {$y0 + $oy}] [expr {$x1 + $ox}] [expr {$y1 + $oy}]]
    }
  }
  return $shapes
}

proc wire_nodes {net} {
  # Path points of the net's wire on their layers, and via centres on both layers of the via
  set nodes {}
  set path_iter [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iter begin [$net getWire]
  while {[$path_iter getNextPath $path]} {
    set point [$path cget -point]
    lappend nodes [list [[$path cget -layer] getName] [$point getX] [$point getY]]
    while {[$path_iter getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        lassign [$shape getViaXY] x y
        lappend nodes [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]
      } else {
        set point [$path_shape cget -point]
        lappend nodes [list [[$path_shape cget -layer] getName] [$point getX] [$point getY]]
      }
    }
  }
  return [lsort -unique $nodes]
}

proc nets_off_access_points {block} {
  # Routed nets with a wire node on one of their pins that is neither at one of the pin's access
  # points nor in a gcell with its preferred access point, each as {net {pin layer x y points} ...}.
  # Tcl sees the access points of each master pin, for all kinds of cell together, so those that lie
  # on the placed pin stand for the pin's own.
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set xs [concat [$grid getGridX] [$die xMax]]
  set ys [concat [$grid getGridY] [$die yMax]]
  set master_points [dict create]
  foreach ap [$block getAccessPoints] {
    set mpin [$ap getMPin]
    if {$mpin ne "NULL"} {
      dict lappend master_points $mpin [$ap getPoint]
    }
  }
  set result {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] lx ly
      set preferred {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] x y
        lappend preferred [list [expr {$x + $lx}] [expr {$y + $ly}]]
      }
      if {[llength $preferred] == 0} {
        continue
      }
      set shapes [pin_shapes $iterm]
      set points {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        if {![dict exists $master_points $mpin]} {
          continue
        }
        foreach point [dict get $master_points $mpin] {
          lassign $point x y
          set x [expr {$x + $lx}]
          set y [expr {$y + $ly}]
          foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
              dict set points "$x $y" 1
              break
            }
          }
        }
      }
      lappend pins [list $iterm $shapes $points $preferred]
    }
    if {[llength $pins] == 0} {
      continue
    }
    set off {}
    foreach node [wire_nodes $net] {
      lassign $node layer x y
      foreach pin $pins {
        lassign $pin iterm shapes points preferred
        if {[dict exists $points "$x $y"]} {
          continue
        }
        set on_pin 0
        foreach shape $shapes {
          lassign $shape shape_layer x0 y0 x1 y1
          if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set on_pin 1
            break
          }
        }
        if {!$on_pin} {
          continue
        }
        # A worker box is a block of whole gcells, so each gcell that holds the node needs the point.
        foreach i [gcell_span $xs $x] {
          foreach j [gcell_span $ys $y] {
            set found 0
            foreach point $preferred {
              lassign $point px py
              if {$px >= [lindex $xs $i] && $px <= [lindex $xs [expr {$i + 1}]]
                  && $py >= [lindex $ys $j] && $py <= [lindex $ys [expr {$j + 1}]]} {
                set found 1
                break
              }
            }
            if {!$found} {
              lappend off [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $layer $x $y $preferred]
            }
          }
        }
      }
    }
    if {[llength $off] > 0} {
      lappend result [list [$net getName] [lsort -unique $off]]
    }
  }
  return $result
}

set access_db $report_dir/${stem}_access.odb
set access_script $report_dir/${stem}_access.tcl
set access_report $report_dir/${stem}_access.rpt
write_db $access_db
set file [open $access_script w]
puts $file "source \$::env(FLOW_VARS)"
puts $file [list read_db $access_db]
puts $file [list set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)]
puts $file [list set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)]
puts $file "pin_access"
foreach name {gcell_span pin_shapes wire_nodes nets_off_access_points} {
  puts $file [list proc $name [info args $name] [info body $name]]
}
puts $file "set report \[open [list $access_report] w\]"
puts $file {foreach entry [nets_off_access_points [ord::get_db_block]] {puts $report $entry}}
puts $file {close $report}
close $file
puts "Computing pin access on the legalized placement in a separate session"
exec openroad -exit -no_init -threads [ord::thread_count] $access_script >@ stdout 2>@ stderr
set file [open $access_report]
set access_entries [split [string trim [read $file]] "\n"]
close $file
set access_nets 0
foreach entry $access_entries {
  if {$entry eq ""} {
    continue
  }
  lassign $entry name off
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set ::eco_nets $name 1
  if {[incr access_nets] <= 20} {
    foreach item $off {
      lassign $item pin layer x y points
      puts "  $name: $pin on $layer at ($x $y), preferred access point at $points"
    }
  }
}
file delete $access_db
puts "Routed nets meeting a pin away from its access point: $access_nets (all in $access_report)"

set eco_net_count 0
foreach name [dict keys $::eco_nets] {
  if {[$block findNet $name] ne "NULL"} {
    incr eco_net_count
  }
}
puts "ECO nets rerouted: $eco_net_count"

# Save the guides of the nets that kept their pins
# Their own tracks are free again, so they go back to the guides they were first routed in. Global
# routing around the routed wires sent such nets in u_regfile on detours of two to three times their
# guide area.
set kept_guides [dict create]
foreach name [dict keys $::eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set kept_guides $name $guides
}

# Global route the nets without wires
# The routed nets keep their wires and guides and count as blockages, so only the ECO's nets are routed.
# The routed wires take their tracks as they lie, so no capacity is held back for the detailed router.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
# Overflow that 10 rounds leave is left to the detailed router.
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $report_dir/${stem}_congestion.rpt \
  -verbose -critical_nets_percentage $::env(GRT_CRITICAL_NETS) -resistance_aware

# Restore the saved guides
dict for {name guides} $kept_guides {
  set net [$block findNet $name]
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $to_term
  }
}
puts "ECO nets routed in their first guides: [dict size $kept_guides]"
write_db $report_dir/${stem}_global_route.odb

# Route the changed nets
set drc_report $report_dir/${stem}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_DRT_END_ITERATION) -verbose 1

set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "Router DRC markers: $markers"
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}

write_db $::env(STAGE_OUTPUT)

# Time the result on its own extraction
# The database is written first, because extraction rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/${stem}.spef
read_spef -corner slow $report_dir/${stem}.spef
read_spef -corner fast $report_dir/${stem}.spef
reread_constraints

report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_eco_timing "Timing after the ECO"
report_check_types -max_slew -violators
report_design_area
puts "ECO finished in [expr {([clock seconds] - $start) / 60}] min"
