# Timing of the placed design in functional mode at the slow corner, with
# placement parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

report_design_area
puts [format "report: slow setup WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
puts [format "report: fast hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format summary
report_checks -path_delay max -scenes slow -digits 1 -fields {capacitance slew fanout}
