# Utilization of the free core area

proc finish {ok message} {
  puts [expr {$ok ? "UTILIZATION PASS: $message" : "UTILIZATION FAIL: $message"}]
  exit [expr {$ok ? 0 : 1}]
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Inputs
if {[info exists ::env(FLOW_VARS)]} {
  if {![file exists $::env(FLOW_VARS)]} {
    finish 0 "no flow variables $::env(FLOW_VARS)"
  }
  source $::env(FLOW_VARS)
}
foreach name {BANK_PIN_HALO BANK_EDGE_HALO} {
  if {![info exists ::env($name)]} {
    finish 0 "$name is not set: give FLOW_VARS"
  }
}
if {[info exists ::env(CHECK_DB)]} {
  if {![file exists $::env(CHECK_DB)]} {
    finish 0 "no database $::env(CHECK_DB)"
  }
  puts "utilization: reading $::env(CHECK_DB)"
  read_db $::env(CHECK_DB)
}
if {[[ord::get_db] getChip] eq "NULL"} {
  finish 0 "no database: set CHECK_DB or pass -db"
}
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set target [setting UTIL_TARGET_PCT 56.0]
set tolerance [setting UTIL_TOLERANCE_PCT 3.0]

# Area of a union of boxes
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $x1 >= $xb && $y0 <= $ya && $y1 >= $yb} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Cell area
# Taps, fill and decap do not count as cell area; taps are reported beside it.
set cell_area 0.0
set tap_area 0.0
set cells 0
set macros 0
set excluded 0
# Halos as the floorplan cuts the rows: BANK_PIN_HALO east and west, BANK_EDGE_HALO north and south
set halo_x [expr {$::env(BANK_PIN_HALO) * $dbu}]
set halo_y [expr {$::env(BANK_EDGE_HALO) * $dbu}]
set core [$block getCoreArea]
set cx0 [$core xMin]
set cy0 [$core yMin]
set cx1 [$core xMax]
set cy1 [$core yMax]
set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    incr excluded
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}

# Placement blockages
# Soft blockages still take buffers, so only hard ones are subtracted.
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
    continue
  }
  incr hard
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free area
set clipped {}
foreach box $taken {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, $cx0)}]
  set y0 [expr {max($y0, $cy0)}]
  set x1 [expr {min($x1, $cx1)}]
  set y1 [expr {min($y1, $cy1)}]
  if {$x0 < $x1 && $y0 < $y1} {
    lappend clipped [list $x0 $y0 $x1 $y1]
  }
}
set core_area [expr {double($cx1 - $cx0) * ($cy1 - $cy0) / $dbu / $dbu}]
set taken_area [expr {[union_area $clipped] / $dbu / $dbu}]
set free [expr {$core_area - $taken_area}]
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# Report
puts [format "core            %10.1f um2" $core_area]
puts [format "taken           %10.1f um2 by %d macros with halos of %.2f and %.2f um, and %d hard blockages (%d soft ones left free)" \
  $taken_area $macros $::env(BANK_PIN_HALO) $::env(BANK_EDGE_HALO) $hard $soft]
puts [format "free            %10.1f um2 (placement rows %.1f um2)" $free $rows]
puts [format "standard cells  %10.1f um2 (%d cells; taps %.1f um2 not counted; %d fill and decap left out)" \
  $cell_area $cells $tap_area $excluded]
if {$free <= 0.0 || $cells == 0} {
  finish 0 "utilization cannot be computed: free area $free um2, $cells cells"
}
set utilization [expr {100.0 * $cell_area / $free}]
set deviation [expr {$utilization - $target}]
finish [expr {abs($deviation) <= $tolerance}] \
  [format "utilization %.1f%%, target %g%%, deviation %+.1f points (limit %g)" $utilization $target $deviation $tolerance]
