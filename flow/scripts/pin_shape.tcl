# Pin shapes on the routed database

source $::env(FLOW_VARS)
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Narrow the listed pins to one minimum width
# A wider pin is wide metal to the router, so the obstructions of an abstract leave it no access
# point at the level above, and the kit's deck flags a short shape whose width is an even multiple
# of the minimum. Each shape keeps its centre, on the track that its wire runs on.
foreach name $::env(NARROW_PINS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no pin $name"
  }
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [$layer getWidth]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {($x0 + $x1) / 2}]
        set x0 [expr {$centre - $width / 2}]
        set x1 [expr {$x0 + $width}]
      } else {
        set centre [expr {($y0 + $y1) / 2}]
        set y0 [expr {$centre - $width / 2}]
        set y1 [expr {$y0 + $width}]
      }
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set narrowed [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $narrowed $layer $x0 $y0 $x1 $y1
      puts [format "pin %s on %s: %.3f %.3f %.3f %.3f" $name [$layer getName] \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    }
    $narrowed setPlacementStatus $status
  }
}

write_db $::env(STAGE_OUTPUT)
