# Placement repair

source flow/scripts/load.tcl

estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Repair slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(STAGE_OUTPUT)
