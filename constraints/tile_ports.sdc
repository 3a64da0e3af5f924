# Tile ports and derates

# Drivers and loads
# The abstract's timing views are written from a copy of this file without driving cells, because
# write_timing_model would count the clock port's driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n tx_credit rx_flit* rx_valid ctl_run bist_start scan_en scan_in*}]
set_load 2.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM banks have only a typical view: their delays and timing checks take corner factors
# derived from the kit's own cells, with a doubled on-chip variation.
source constraints/bank_derate.sdc

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link to the switch
set_input_delay {*}$outside -max $budget(link) [get_ports {rx_flit* rx_valid tx_credit}]
set_input_delay {*}$outside -min 0 [get_ports {rx_flit* rx_valid tx_credit}]
set_output_delay {*}$outside -max $budget(link) [get_ports {tx_flit* tx_valid rx_credit}]
set_output_delay {*}$outside -min 0 [get_ports {tx_flit* tx_valid rx_credit}]

# Register block and BIST sequencer
set_input_delay {*}$outside -max $budget(control) [get_ports {ctl_run bist_start}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_run bist_start}]
set_output_delay {*}$outside -max $budget(control) [get_ports {ctl_halted ctl_illegal ctl_mac ctl_mailbox* ctl_sw_drop bist_busy bist_done bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {ctl_halted ctl_illegal ctl_mac ctl_mailbox* ctl_sw_drop bist_busy bist_done bist_fail*}]

# Reset
set_input_delay {*}$outside -max $budget(reset) [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $budget(scan) [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $budget(scan) [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
