# Detailed placement

source flow/scripts/load.tcl

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(STAGE_OUTPUT)
