# Floorplan and bank placement

source flow/scripts/load.tcl

# Outline
set width $::env(TILE_WIDTH)
set height $::env(TILE_HEIGHT)
# Inset the core by one row at the south and north edges, so that the outer rails are whole and get vias.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_top [expr {$height - $row_height}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $row_height $width $core_top" -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Find the banks
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != 8} {
  error "expected 8 instances of $::env(BANK_MASTER), found [llength $banks]"
}
set banks [lsort -dictionary -index 0 $banks]

# Place the banks
# Banks 0 to 3 form the west column and 4 to 7 the east one, each stacked from the spine band to the
# north edge. West banks are mirrored so that every bank's pin edge faces the central logic column.
set master [[lindex $banks 0 1] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
# Snap the stack down to the M4 track pitch, so that the bank pins sit on tracks.
set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
# Stacked banks stand BANK_GAP apart: the lowest pin of a bank lies 0.048 um from its edge, and the
# abutting bank's M4 obstruction asks for the wide-metal spacing of 0.072 um.
set gap $::env(BANK_GAP)
set stack_bottom [expr {floor(($core_top - 4 * $bank_height - 3 * $gap) / $pitch + 1e-6) * $pitch}]
if {$stack_bottom < $::env(SPINE_BAND_HEIGHT)} {
  error "the spine band is $stack_bottom um, less than $::env(SPINE_BAND_HEIGHT) um: raise TILE_HEIGHT"
}
foreach entry $banks {
  lassign $entry name inst
  set index [lsearch -exact -index 0 $banks $name]
  set row [expr {$index % 4}]
  set y [expr {$stack_bottom + $row * ($bank_height + $gap)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list 0 $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$width - $bank_width}] $y] -orientation R0
  }
  puts "bank $name row $row at [$inst getOrient] [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]"
}

# Cut rows at the halos and insert taps
# The halo is wide on the pin edge, where the read and hold buffers sit, and a few rows deep toward the band.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(BANK_PIN_HALO) \
  -halo_width_y $::env(BANK_EDGE_HALO)

# Report the free area
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [expr {$free + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "core %.1f um2, free rows %.1f um2" $core_area $free]

write_db $::env(STAGE_OUTPUT)
