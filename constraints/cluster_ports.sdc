# Cluster ports and derates

# Drivers and loads
# An abstract's timing views are written from a copy of this file without driving cells, because
# write_timing_model would count the clock ports' drivers into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk rst_n cfg_rst_n axi_aw* axi_w* axi_bready axi_ar* axi_rready mesh_in_flit* mesh_in_valid mesh_out_credit scan_en scan_in*}]
set_load 4.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Mesh link
set_input_delay {*}$core -max $budget(mesh) [get_ports {mesh_in_flit* mesh_in_valid mesh_out_credit}]
set_input_delay {*}$core -min 0 [get_ports {mesh_in_flit* mesh_in_valid mesh_out_credit}]
set_output_delay {*}$core -max $budget(mesh) [get_ports {mesh_out_flit* mesh_out_valid mesh_in_credit}]
set_output_delay {*}$core -min 0 [get_ports {mesh_out_flit* mesh_out_valid mesh_in_credit}]

# AXI4-Lite slave
set_input_delay {*}$config -max $budget(axi) [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set_input_delay {*}$config -min 0 [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set_output_delay {*}$config -max $budget(axi) [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_output_delay {*}$config -min 0 [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]

# Resets
set_input_delay {*}$core -max $budget(reset) [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$config -max $budget(cfg_reset) [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]

# Scan
# Chains 0 to 16 run through clk registers and chain 17 through cfg_clk registers.
set clk_scan_in [get_ports scan_en]
set clk_scan_out {}
for {set chain 0} {$chain <= 16} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $budget(scan) $clk_scan_in
set_input_delay {*}$core -min 0 $clk_scan_in
set_output_delay {*}$core -max $budget(scan) $clk_scan_out
set_output_delay {*}$core -min 0 $clk_scan_out
set_input_delay {*}$config -max $budget(cfg_scan) [get_ports {scan_in[17]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$config -max $budget(cfg_scan) [get_ports {scan_out[17]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[17]}]
