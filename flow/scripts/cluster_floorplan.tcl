# Cluster floorplan

source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Outline
# The core is the die less one row at the south edge, so that the lowest rail is whole and gets its vias.
set width $::env(CLUSTER_WIDTH)
set height $::env(CLUSTER_HEIGHT)
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set row_height [ord::dbu_to_microns [$site getHeight]]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $row_height $width $height" -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Find the tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER) && [regexp {([0-9]+)$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 8} {
  error "expected 8 instances of $::env(TILE_MASTER), found [dict size $tiles]"
}
set master [[dict get $tiles 0] getMaster]
set tile_width [um [$master getWidth]]
set tile_height [um [$master getHeight]]

# Find the tile's pin edge
# Every signal pin of the tile lies on one horizontal edge, which must face the spine in both rows.
set edges {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box yMin] == 0} {
    dict set edges south 1
  } elseif {[$box yMax] == [$master getHeight]} {
    dict set edges north 1
  } else {
    error "tile pin [$mterm getName] is on neither horizontal edge"
  }
}
if {[dict size $edges] != 1} {
  error "tile signal pins are on both horizontal edges"
}
set pin_edge [dict keys $edges]
set orient(south) [expr {$pin_edge eq "north" ? "R0" : "MX"}]
set orient(north) [expr {$pin_edge eq "south" ? "R0" : "MX"}]
puts "tile $tile_width x $tile_height um, pins on its $pin_edge edge: south row $orient(south), north row $orient(north)"

# Spine and channels
# Tile origins are snapped to the pitch of the tile's pin layer, so that every copy's pins sit on the
# routing tracks. The step between columns is rounded down, so that no channel exceeds its width.
set spine_height [expr {$height - 2 * $tile_height}]
if {$spine_height < $::env(SPINE_MIN_HEIGHT)} {
  error [format "spine of %.2f um is below %.2f um: raise CLUSTER_HEIGHT" $spine_height $::env(SPINE_MIN_HEIGHT)]
}
set pin_layer [[lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0] getTechLayer]
set pitch [$pin_layer getPitch]
set channel $::env(TILE_CHANNEL)
set step [expr {int(([$master getWidth] + [dbu $channel]) / $pitch) * $pitch}]
set array_width [expr {3 * $step + [$master getWidth]}]
set margin [expr {round(([dbu $width] - $array_width) / 2.0 / $pitch) * $pitch}]
if {$margin < 0} {
  error [format "four tiles and three %.1f um channels exceed %.1f um: raise CLUSTER_WIDTH" $channel $width]
}
puts [format "spine %.2f um, channels %.3f um, west margin %.3f um" $spine_height \
  [um [expr {$step - [$master getWidth]}]] [um $margin]]

# Place the tiles
# Tiles 0 to 3 form the south row and 4 to 7 the north row, west to east, both rows flush with the die.
dict for {index inst} $tiles {
  set row [expr {$index < 4 ? "south" : "north"}]
  set x [expr {$margin + ($index % 4) * $step}]
  set y [expr {$row eq "south" ? 0 : [dbu $height] - [$master getHeight]}]
  $inst setOrient $orient($row)
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "tile %d %s at %.3f %.3f" $index [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Spine box between the tile rows, clear of the halos
set halo $::env(TILE_HALO)
set spine_bottom [expr {[[[dict get $tiles 0] getBBox] yMax] + [dbu $halo]}]
set spine_top [expr {[[[dict get $tiles 4] getBBox] yMin] - [dbu $halo]}]

# Mesh channel between tiles 5 and 6
set mesh_west [expr {[[[dict get $tiles 5] getBBox] xMax] + [dbu $halo]}]
set mesh_east [expr {[[[dict get $tiles 6] getBBox] xMin] - [dbu $halo]}]

# Keep rows in the spine, the mesh channel and the west margin
# The other channels and the east margin carry no logic, so they get no rows. The west margin keeps
# its rows, because the detailed placer counts rows from the core's south edge and stops on a core
# whose lowest rows are missing. A placement blockage there leaves global placement short of room
# in the register block's region (GPL-0301), so the floorplan check watches for cells in the margin.
set margin_east [expr {[[[dict get $tiles 0] getBBox] xMin] - [dbu $halo]}]
cut_rows -halo_width_x $halo -halo_width_y $halo
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_spine [expr {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top}]
  set in_channel [expr {[$box xMin] >= $mesh_west && [$box xMax] <= $mesh_east && [$box yMin] >= $spine_bottom}]
  set in_margin [expr {[$box xMax] <= $margin_east}]
  if {$in_spine || $in_channel || $in_margin} {
    incr kept
  } else {
    odb::dbRow_destroy $row
  }
}
puts "kept $kept row segments in the spine, the mesh channel and the west margin"

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

# Cell area of the instances under some top-level instances
proc cell_area {prefixes} {
  set area 0.0
  set insts {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string match "$prefix/*" $name]} {
        set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        lappend insts $inst
        break
      }
    }
  }
  return [list $area $insts]
}

# Region for a group of instances
# The scan swap rebuilds every flop, so global placement puts the instances into the groups. Each
# region is inclusive, so repair buffers and the clock tree may still use it.
proc region {name x0 y0 x1 y1 cells} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  odb::dbGroup_create $region $name
  puts [format "region %s for %d cells: %.1f to %.1f, %.2f to %.2f um" $name $cells \
    [um $x0] [um $x1] [um $y0] [um $y1]]
}

# Register block and BIST sequencer at the spine's west end
set utilization $::env(REGION_UTILIZATION)
set spine_dy [um [expr {$spine_top - $spine_bottom}]]
lassign [cell_area $::env(REGISTER_INSTANCES)] area insts
set register_east [dbu [expr {$area / $utilization / $spine_dy}]]
region registers 0 $spine_bottom $register_east $spine_top [llength $insts]

# Switch in the middle of the spine
lassign [cell_area $::env(SWITCH_INSTANCES)] area insts
set half [dbu [expr {$area / $utilization / $spine_dy / 2}]]
set middle [dbu [expr {$width / 2.0}]]
if {$middle - $half <= $register_east} {
  error "the switch region reaches the register block: raise CLUSTER_WIDTH or REGION_UTILIZATION"
}
region switch [expr {$middle - $half}] $spine_bottom [expr {$middle + $half}] $spine_top [llength $insts]

# Mesh port at the north end of the mesh channel
# Its region is sized on a utilization of its own, because the hold buffers on its inputs join it.
lassign [cell_area $::env(MESH_PORT_INSTANCES)] area insts
set mesh_dy [dbu [expr {$area / $::env(MESH_PORT_UTILIZATION) / [um [expr {$mesh_east - $mesh_west}]]}]]
region mesh_port $mesh_west [expr {[dbu $height] - $mesh_dy}] $mesh_east [dbu $height] [llength $insts]

# Report the free area
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "free rows %.1f um2" $free]

write_db $::env(STAGE_OUTPUT)
