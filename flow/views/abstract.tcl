# abstract, netlist and functional-mode constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
set out $::env(VIEWS_DIR)

write_abstract_lef -bloat_occupied_layers $out/ifs.lef
write_verilog -remove_cells [find_physical_only_masters] $out/ifs.v

if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/ifs_func.sdc
