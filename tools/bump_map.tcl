# Bump map and power feed points

source $::env(FLOW_VARS)
read_db $::env(BUMP_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set die [$block getDieArea]
set columns [expr {int(round([$die dx] / $dbu / $pitch))}]
set rows [expr {int(round([$die dy] / $dbu / $pitch))}]
puts "bump map: $columns x $rows bumps at $pitch um, pads of $pad um, from $::env(BUMP_DB)"

# Collect the top straps of each supply net
set top_layer $::env(BUMP_LAYER)
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  dict set straps $net_name {}
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $top_layer} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  puts "$net_name: [llength [dict get $straps $net_name]] straps on $top_layer"
}

# Place the bumps
# VDD and VSS alternate in both directions, VDD at the south-west corner. Each pad feeds the grid at
# three points along every strap of its own net whose centre line runs under the pad.
set map [open $::env(BUMP_MAP) w]
puts $map "bump,net,x_um,y_um,pad_um,straps"
set sources {VDD {} VSS {}}
set failures {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {($column + 0.5) * $pitch}]
    set y [expr {($row + 0.5) * $pitch}]
    set count 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set center [expr {($x0 + $x1) / 2.0 / $dbu}]
      if {abs($center - $x) > $pad / 2.0 || $y0 > ($y - $pad / 2.0) * $dbu || $y1 < ($y + $pad / 2.0) * $dbu} {
        continue
      }
      incr count
      foreach step {-1 0 1} {
        dict lappend sources $net [format {["%s", %.3f, %.3f]} $top_layer $center [expr {$y + $step * $pad / 3.0}]]
      }
    }
    set name [format "bump_%d_%d" $column $row]
    puts $map [format "%s,%s,%.3f,%.3f,%.1f,%d" $name $net $x $y $pad $count]
    if {$count < 2} {
      lappend failures "$name ($net) lands on $count straps"
    }
  }
}
close $map

# Every pad must land on at least two straps of its own net
if {[llength $failures]} {
  puts "FAIL bump map: [llength $failures] bumps short of straps, [lrange $failures 0 3]"
  exit 1
}
puts "PASS bump map: every pad lands on two or more straps of its own net"

# Write the feed points
set toml [open $::env(BUMP_SOURCES) w]
puts $toml "# Feed points of the cluster grid, three on each $top_layer strap under each bump pad."
puts $toml "# The keys belong in the \[power\] table of the cluster's sign-off configuration."
foreach net_name {VDD VSS} {
  puts $toml "sources.$net_name = \["
  foreach point [dict get $sources $net_name] {
    puts $toml "  $point,"
  }
  puts $toml "\]"
}
close $toml
puts "bump map: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

