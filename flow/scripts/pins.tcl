# Tile pins

source flow/scripts/load.tcl

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Spine edge groups
# Every pin is on the south edge, which faces the spine in every copy. Control ports face the register
# block at the spine's west end, the link ports flank the clock in the middle, and scan sits at the east end.
set width $::env(TILE_WIDTH)
set control [port_names {rst_n ctl_* bist_*}]
set transmit [port_names {tx_*}]
set receive [port_names {rx_*}]
set scan [port_names {scan_*}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" 1.0 [expr {0.27 * $width}]] -pin_names $control
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {0.28 * $width}] [expr {0.49 * $width}]] -pin_names $transmit
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {0.51 * $width}] [expr {0.72 * $width}]] -pin_names $receive
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {0.73 * $width}] [expr {$width - 1.0}]] -pin_names $scan

# Keep the flit buses in bit order
set_io_pin_constraint -group -order -pin_names [port_names {tx_flit*}]
set_io_pin_constraint -group -order -pin_names [port_names {rx_flit*}]

# Clock at the middle of the edge
place_pin -pin_name clk -layer $::env(PIN_LAYER) -location [list [expr {$width / 2}] 0] -pin_size {0.048 0.384} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -min_distance 0.096

write_db $::env(STAGE_OUTPUT)
