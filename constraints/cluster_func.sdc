# Cluster functional mode

# Core clock
# Both periods are rounded down to 10 fs so that cfg_clk is exactly two clk periods.
create_clock -name clk -period 1066.66 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock
# cfg_clk is divided from clk outside the cluster, with rising edges aligned at the ports.
create_clock -name cfg_clk -period 2133.32 [get_ports cfg_clk]
set_clock_uncertainty -setup 32 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Crossings between the two clocks
# Paths between clk and cfg_clk also see the chip's 20 ps skew between the two clock ports.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -setup 52
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -setup 52
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -hold 28
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk] -hold 28

# Scan shift is off in functional mode, so scan_en is held at 0.
set_case_analysis 0 [get_ports scan_en]

# Port budgets outside the cluster
set budget(mesh) 427
set budget(axi) 1067
# Each reset fans out to every register of its domain, so its period is split in half. cfg_rst_n also
# resets the mesh drop counter, a clk register, so it gets half the clk period as well.
set budget(reset) 533
set budget(cfg_reset) 533
set budget(scan) 533
set budget(cfg_scan) 1067

source constraints/cluster_ports.sdc

# Scan inputs in functional mode
# With scan_en at 0 every scan flop loads its D input, and each scan_in port reaches nothing but the
# SI pins of scan flops, through buffers, in the cluster and in the tiles. So no value on a scan_in
# port reaches a register or an output in this mode, and its setup check is false. The proof is the
# structural check tools/scan_isolation.py on the final netlists of both levels
# (make check-scan-isolation). The hold check stays, and the shift mode times these paths in full.
set_false_path -setup -from [get_ports scan_in*]
