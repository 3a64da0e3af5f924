# Placement repair

source flow/scripts/load.tcl

estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Repair slew, capacitance and fanout, then setup
# A level whose long wires cross its macros sets MAX_WIRE_LENGTH, so repeaters go in before setup repair.
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
} else {
  repair_design
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Trade slack for threshold voltage
# A level whose SLVT share runs over the limit sets RECOVER_POWER, the share of paths that may give up
# slack to slower, lower-leakage cells.
if {[info exists ::env(RECOVER_POWER)]} {
  repair_timing -recover_power $::env(RECOVER_POWER)
}

report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(STAGE_OUTPUT)
