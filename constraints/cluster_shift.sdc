# Cluster scan shift mode

# Shift clock
# The tester's 100 MHz shift clock arrives on both clock ports. It keeps the two functional names,
# because every chain stays within the registers of one port.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 32 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# Crossings between the two clock ports
# Paths between the ports also see the chip's 20 ps skew between them.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -setup 52
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -setup 52
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -hold 28
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -hold 28

# The chains shift in this mode, so scan_en is held at 1.
set_case_analysis 1 [get_ports scan_en]

# Port budgets outside the cluster
set budget(mesh) 5000
set budget(axi) 5000
set budget(reset) 5000
set budget(cfg_reset) 5000
set budget(scan) 5000
set budget(cfg_scan) 5000

source constraints/cluster_ports.sdc
