# Clock-gate enable check on a tree-stage database in a session of its own,
# timed as at the end of the tree stage. GATE_ENABLE_DB and GATE_ENABLE_SDC
# name the database and its SDC (default: the flow's 4_1_cts.odb and 4_cts.sdc).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set db_file [expr {[info exists ::env(GATE_ENABLE_DB)] ? $::env(GATE_ENABLE_DB) : "$::env(RESULTS_DIR)/4_1_cts.odb"}]
set sdc_file [expr {[info exists ::env(GATE_ENABLE_SDC)] ? $::env(GATE_ENABLE_SDC) : "$::env(RESULTS_DIR)/4_cts.sdc"}]
foreach file [list $db_file $sdc_file] {
  if {![file readable $file]} {
    utl::error FLW 963 "gate_enable: cannot read $file"
  }
}
read_db $db_file
read_sdc $sdc_file
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file join [file dirname [info script]] gate_enable.tcl]
gate_enable_check $::env(CLOCK_GATE_ENABLE_MIN)
