# Tile functional mode

# Core clock
# The period is rounded down to 10 fs so that the cluster's cfg_clk is exactly two periods.
create_clock -name clk -period 1066.66 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional mode, so scan_en is held at 0.
set_case_analysis 0 [get_ports scan_en]

# Port budgets outside the tile
# Each link is registered at both ends and has a full cycle. The tile keeps 320 ps (30%) for its
# register and port buffer, and the other 747 ps cover the spine wire and the switch's register end.
set budget(link) 747
# Control ports reach the register block at the spine's west end, as far as a link reaches the switch.
set budget(control) 747
# The reset fans out to every register of the tile, so the period is split in half.
set budget(reset) 533
set budget(scan) 533

source constraints/tile_ports.sdc
