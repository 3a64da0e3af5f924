# Tile scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The chains shift in this mode, so scan_en is held at 1.
set_case_analysis 1 [get_ports scan_en]

# Port budgets outside the tile
set budget(link) 5000
set budget(control) 5000
set budget(reset) 5000
set budget(scan) 5000

source constraints/tile_ports.sdc
