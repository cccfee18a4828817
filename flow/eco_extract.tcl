# Extraction of the rerouted layout for the threshold swaps, in a session of
# its own. Extraction reorders the database's wires and drops their M2 patch
# shapes: a block written after it streamed a GDS that broke V1.M2.EN.2
# 30,225 times and lost nine M2 paths (run r08s).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_swap_in.odb
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_swap.spef
