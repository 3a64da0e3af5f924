# Global placement

source flow/scripts/load.tcl

global_placement -density $::env(PLACE_DENSITY) -timing_driven

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $::env(STAGE_OUTPUT)
