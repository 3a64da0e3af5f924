# Cluster pins

source flow/scripts/load.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc chain_ports {chains} {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

# Spine and mesh channel from the tile rows
# The spine's span of the west edge is the only part that the cluster can route from, because the
# tiles block M1 to M6 and M7 runs north to south.
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == 0} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  regexp {([0-9]+)$} [$inst getName] -> index
  dict set tiles $index $box
}
set spine_bottom [expr {double($south_top) / $dbu}]
set spine_top [expr {double($north_bottom) / $dbu}]
set spine [expr {$spine_top - $spine_bottom}]
puts [format "west edge pins between %.2f and %.2f um" $spine_bottom $spine_top]

proc west {from to} {
  return [format "left:%.3f-%.3f" [expr {$::spine_bottom + $from * $::spine}] [expr {$::spine_bottom + $to * $::spine}]]
}

# West edge groups, south to north
# Chains 0 to 7 serve the south tiles and 8 to 15 the north ones. The write channel faces the south
# half of the register block and the read channel the north half.
set_io_pin_constraint -region [west 0.02 0.12] -pin_names [chain_ports {0 1 2 3 4 5 6 7}]
set_io_pin_constraint -region [west 0.13 0.45] -pin_names [port_names {axi_aw* axi_w* axi_b*}]
set_io_pin_constraint -region [west 0.46 0.54] -pin_names [concat [port_names {cfg_clk rst_n cfg_rst_n scan_en}] [chain_ports {16 17}]]
set_io_pin_constraint -region [west 0.55 0.87] -pin_names [port_names {axi_ar* axi_r*}]
set_io_pin_constraint -region [west 0.88 0.98] -pin_names [chain_ports {8 9 10 11 12 13 14 15}]

# Keep the AXI buses in bit order
foreach bus {axi_awaddr axi_wdata axi_araddr axi_rdata} {
  set_io_pin_constraint -group -order -pin_names [port_names ${bus}*]
}

# Clock at the middle of the spine
# Its trunk runs east along the spine's centre line. The pin is one minimum width wide, because the
# kit's deck flags a short pin whose width is an even multiple of the minimum.
set pin_layer [lindex $::env(PIN_HOR_LAYERS) 0]
place_pin -pin_name clk -layer $pin_layer -location [list 0 [expr {($spine_bottom + $spine_top) / 2}]] \
  -pin_size {0.384 0.024} -force_to_die_boundary

# Mesh pins above the channel between tiles 5 and 6
# Inputs take the west half of the channel and outputs the east half, each bus in bit order.
set channel_west [expr {double([[dict get $tiles 5] xMax]) / $dbu + 0.5}]
set channel_east [expr {double([[dict get $tiles 6] xMin]) / $dbu - 0.5}]
set channel_middle [expr {($channel_west + $channel_east) / 2}]
puts [format "mesh pins between %.3f and %.3f um" $channel_west $channel_east]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $channel_west $channel_middle] \
  -pin_names [port_names {mesh_in_flit* mesh_in_valid mesh_out_credit}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $channel_middle $channel_east] \
  -pin_names [port_names {mesh_out_flit* mesh_out_valid mesh_in_credit}]
set_io_pin_constraint -group -order -pin_names [port_names mesh_in_flit*]
set_io_pin_constraint -group -order -pin_names [port_names mesh_out_flit*]

place_pins -hor_layers $::env(PIN_HOR_LAYERS) -ver_layers $::env(PIN_VER_LAYERS) -min_distance 2 -min_distance_in_tracks

write_db $::env(STAGE_OUTPUT)
