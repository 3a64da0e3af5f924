# Reset distribution, built on purpose
#
# Repair builds the reset nets as it meets them on critical paths. In the cluster of run cluster route 4
# that gave one 31-load net 125 um across the switch, and a low-leakage BUFx2 at the head of the register
# block's branch; run cluster sign-off 2 missed setup from rst_n on both branches (-33.2 and -21.1 ps,
# record Cluster slack analysis 1). A plain max-fanout repair made it worse in a what-if of that record,
# because it built BUFx2 trees without looking at where the loads sit.
#
# rebuild_reset_tree walks the buffer tree below each reset port and, on every net of it:
# - removes a buffer that drives a single buffer within a short distance of its own driver: it adds a
#   stage and spans no wire;
# - splits a net with more than max_loads loads into groups by location (median cuts along the longer side
#   until a group has at most max_loads loads and spans at most diameter um), and drives each group from one
#   buffer at its centroid; a group of fewer than min_group loads stays on the net;
# - gives a buffer that drives other buffers, on a path within critical ps of a setup miss, at least min_driver
#   and never an L-VT cell.
# Hold buffers and don't-touch cells are left as they are. The caller legalizes afterwards.

namespace eval reset_tree {
  variable count 0
}

proc reset_tree::is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}]
}

proc reset_tree::um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Input pins on a net, and their places in um
proc reset_tree::sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm [um $x] [um $y]]
    }
  }
  return $sinks
}

# The place of a net's driver in um: an output pin or a port
proc reset_tree::driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      return [list [um $x] [um $y]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    return [list [um $x] [um $y]]
  }
  return {}
}

# Nets of the tree below a port, through buffers, from the port down
proc reset_tree::nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "reset tree: no port $port"
  }
  set nets {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $nets
}

# Buffers that drive the tree's nets
proc reset_tree::buffers {port} {
  set buffers {}
  foreach net [nets $port] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        lappend buffers [$iterm getInst]
      }
    }
  }
  return $buffers
}

# Hold buffers are there for their delay
proc reset_tree::kept {inst} {
  return [expr {[$inst isDoNotTouch] || [regexp {(^|/)hold[0-9]+$} [$inst getName]]}]
}

# Split a list of {item x y} into groups by location: median cuts along the longer side
proc reset_tree::groups {points max_loads diameter} {
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= 1 || ([llength $points] <= $max_loads && max($width, $height) <= $diameter)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads $diameter] \
    [groups [lrange $sorted $half end] $max_loads $diameter]]
}

proc reset_tree::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The timer's instance for a database instance
# Names with escaped brackets match no pattern, and remove_buffers with an unmatched name removes every
# buffer in the design, the clock trees too. Commands get the timer's object, found by exact name.
proc reset_tree::sta_instance {inst} {
  set found [sta::find_instance [$inst getName]]
  if {$found eq "NULL" || $found eq ""} {
    error "reset tree: the timer has no instance [$inst getName]"
  }
  return $found
}

# Remove repair buffers in series: one load, a buffer, within reach of the buffer's own driver
proc reset_tree::remove_series {port reach} {
  set removed 0
  foreach inst [buffers $port] {
    if {[kept $inst] || [[$inst findITerm A] getNet] eq "NULL" || [[[$inst findITerm A] getNet] getBTerms] ne ""} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    set sinks [sinks $out]
    if {[llength $sinks] != 1 || [llength [$out getBTerms]] != 0} {
      continue
    }
    lassign [lindex $sinks 0] sink x y
    if {![is_buffer [$sink getInst]]} {
      continue
    }
    set in [[$inst findITerm A] getNet]
    lassign [driver_xy $in] dx dy
    if {$dx eq "" || abs($x - $dx) + abs($y - $dy) > $reach} {
      continue
    }
    puts [format "reset tree: %s: removed %s (%s), in series ahead of %s, %.1f um from its driver" \
      [$in getName] [$inst getName] [[$inst getMaster] getName] [[$sink getInst] getName] [expr {abs($x - $dx) + abs($y - $dy)}]]
    set count_before [llength [[ord::get_db_block] getInsts]]
    remove_buffers [sta_instance $inst]
    if {[llength [[ord::get_db_block] getInsts]] != $count_before - 1} {
      error "reset tree: removing [$inst getName] changed the instance count by\
        [expr {[llength [[ord::get_db_block] getInsts]] - $count_before}]"
    }
    incr removed
  }
  return $removed
}

# Split the nets with too many loads
proc reset_tree::split_nets {port max_loads min_group diameter buffer} {
  variable count
  set added 0
  set block [ord::get_db_block]
  foreach net [nets $port] {
    set sinks [sinks $net]
    if {[llength $sinks] <= $max_loads} {
      continue
    }
    set name [$net getName]
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set span [format "%.0f x %.0f um" [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
      [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set sizes {}
    foreach group [groups $sinks $max_loads $diameter] {
      if {[llength $group] < $min_group} {
        lappend sizes "[llength $group] left"
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 2}]] / [llength $group]}]
      set pins [lmap s $group {sta::find_pin [pin_name [lindex $s 0]]}]
      if {"NULL" in $pins || "" in $pins} {
        error "reset tree: the timer misses a load pin of $name"
      }
      while {[$block findInst reset_tree_$count] ne "NULL" || [$block findNet reset_tree_net$count] ne "NULL"} {
        incr count
      }
      insert_buffer -net [sta::find_net $name] -load_pins $pins -buffer_cell $buffer -location [list $x $y] \
        -buffer_name reset_tree_$count -net_name reset_tree_net$count
      incr count
      incr added
      lappend sizes [llength $group]
    }
    puts [format "reset tree: %s: %d loads over %s split into groups of %s, one %s each" \
      $name [llength $sinks] $span [join $sizes " "] $buffer]
  }
  return $added
}

# Put the buffers that drive other buffers and sit within critical ps of a setup miss on SLVT, at least min_driver
# Leaf buffers are left to repair, and so are buffers with slack: a faster leaf only takes hold margin, and a
# larger buffer loads its driver, which may also drive a critical branch. All slacks are read before the first
# swap, because a swap leaves its nets without parasitics until the next estimate.
proc reset_tree::size_buffers {port min_driver critical} {
  set swaps {}
  foreach inst [buffers $port] {
    if {[kept $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF\w+)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
      continue
    }
    set drives_buffers 0
    foreach s [sinks [[$inst findITerm Y] getNet]] {
      if {[is_buffer [[lindex $s 0] getInst]]} {
        set drives_buffers 1
      }
    }
    set slack [get_property [sta::find_pin [$inst getName]/Y] slack_max]
    if {!$drives_buffers || $slack eq "" || [sta::time_ui_sta $slack] * 1e12 > $critical} {
      continue
    }
    set target $master
    if {$vt eq "L"} {
      set target ${base}_ASAP7_75t_SL
    }
    if {[regexp {^BUFx[23]_} $target]} {
      set target $min_driver
    }
    if {$target ne $master} {
      if {[sta::find_liberty_cell $target] eq "NULL"} {
        error "reset tree: no cell $target"
      }
      lappend swaps $inst $target [format "%.1f" [expr {[sta::time_ui_sta $slack] * 1e12}]]
    }
  }
  foreach {inst target slack} $swaps {
    set master [[$inst getMaster] getName]
    replace_cell [sta_instance $inst] $target
    puts [format "reset tree: %s: %s %s -> %s (slack %s ps)" [[[$inst findITerm Y] getNet] getName] [$inst getName] \
      $master $target $slack]
  }
  return [expr {[llength $swaps] / 3}]
}

# Rebuild the trees below the ports. Returns the number of cells added, net of those removed.
proc rebuild_reset_tree {ports {max_loads 16} {min_group 3} {diameter 30.0} {buffer BUFx6f_ASAP7_75t_SL} \
  {min_driver BUFx4f_ASAP7_75t_SL} {reach 20.0} {critical 50.0}} {
  set before [llength [[ord::get_db_block] getInsts]]
  foreach port $ports {
    set removed [reset_tree::remove_series $port $reach]
    set added [reset_tree::split_nets $port $max_loads $min_group $diameter $buffer]
    # Last, because a swapped cell leaves its nets' parasitics stale, and insert_buffer and remove_buffers
    # stop on that (EST-0104). The caller estimates again after legalizing.
    set sized [reset_tree::size_buffers $port $min_driver $critical]
    puts "reset tree: $port: $removed series buffers removed, $added buffers added, $sized buffers resized"
  }
  return [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
}
