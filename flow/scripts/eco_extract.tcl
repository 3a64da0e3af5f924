# Extraction for the ECO

source $::env(FLOW_VARS)
read_db $::env(STAGE_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
