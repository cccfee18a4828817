# Trial, not part of the flow: splits the far loads of slow clock nets on a
# tree-stage database and reports the estimated clock-net slews and the slack
# before and after. Run through ORFS's 'run' target with TRIAL_ODB set to the
# database (for example build/flow/ifs/cts.odb); see runs/r08_final_vt4.rst.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_ODB)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] .. reload_sdc.tcl]
source [file join [file dirname [info script]] .. clock_split.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
clock_split BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L 50 30
report_worst_slack -max
report_worst_slack -min
