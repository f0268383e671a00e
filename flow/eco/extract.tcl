# parasitics of the ECO's database, read as the final stage reads its own
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_STEM).odb $::env(ECO_SDC)
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM).spef
