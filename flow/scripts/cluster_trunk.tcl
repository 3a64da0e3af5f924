# Cluster clock trunk

# Place one trunk buffer and give it an output net
proc trunk_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  set site_width [[$master getSite] getWidth]
  set core [$block getCoreArea]
  set row_height [[$master getSite] getHeight]
  set dbu_x [expr {int(round([ord::microns_to_dbu $x] / double($site_width))) * $site_width}]
  set rows [expr {int(round(([ord::microns_to_dbu $y] - [$core yMin]) / double($row_height)))}]
  set dbu_y [expr {[$core yMin] + $rows * $row_height}]
  $buffer setLocation $dbu_x $dbu_y
  $buffer setPlacementStatus PLACED
  return $output
}

# Move clock pins onto a net
proc move_clock_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Latest register clock path of a block's timing view
# write_timing_model records it as the clock pin's max_clock_tree_path, in ps.
proc view_clock_tree_path {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path in $lib_file"
  }
  return $value
}

# Mean slow-corner arrival at a list of instance pins
proc mean_pin_arrival {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne "" && [string is double $arrival]} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    error "no clock arrival at [llength $pins] pins"
  }
  return [mean_of $values]
}

# Delay buffers until the sinks below them reach a target arrival
# As in balance_clock_groups, later rounds add 85% of what the remaining offset needs.
proc delay_tops_to {tops sink_pins target master_name step max_rounds} {
  set master [[ord::get_db] findMaster $master_name]
  set buffer_delay 0.0
  set last_offset 0.0
  set count 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    estimate_parasitics -placement
    set offset [expr {$target - [mean_pin_arrival $sink_pins]}]
    puts [format "Delay %d trees, round %d: %.1f ps ahead of %.1f ps" [llength $tops] $round $offset $target]
    if {$offset < $step} {
      break
    }
    if {$round > 0 && $count > 0} {
      set buffer_delay [expr {max($buffer_delay, ($last_offset - $offset) / $count)}]
    }
    set count 1
    if {$buffer_delay > 0} {
      set count [expr {max(1, int(0.85 * $offset / $buffer_delay))}]
    }
    foreach top $tops {
      for {set i 0} {$i < $count} {incr i} {
        insert_clock_delay $top $master [$top getName]_delay${round}_$i
      }
    }
    set last_offset $offset
  }
}
