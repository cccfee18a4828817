source [file join [file dirname [info script]] reload_sdc.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The macros' read data starts the tightest filter stages: their clocks come
# earlier, before the split estimates the nets they now load.
source [file join [file dirname [info script]] clock_macros.tcl]
clock_macros 250 100

# the clock schedule across the filter stages' boundaries, ahead of the
# split so that the split mends the new leaf buffers' nets
if {$::env(CLOCK_SCHEDULE) ne ""} {
  source [file join [file dirname [info script]] clock_schedule.tcl]
  clock_schedule
  estimate_parasitics -placement
}

# The tree builder leaves far leaf buffers on one long branch, whose inputs
# broke the 60 ps clock-path limit (35 pins at SS in run r08). Split them
# before the repair, so that hold is repaired against the final tree.
source [file join [file dirname [info script]] clock_split.tcl]
clock_split BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L $::env(CLOCK_SPLIT_LIMIT) $::env(CLOCK_SPLIT_EXTENT) \
  $::env(CLOCK_SPLIT_LEVELS)

source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance BUFx4_ASAP7_75t_L 15 8

# port registers far after the mean clock arrival get leaves higher up
source [file join [file dirname [info script]] port_clock.tcl]
port_clock

# a trial of the tree stage (flow/trials) joins here
if {[info exists ::env(CTS_TRIAL_TCL)]} {
  source $::env(CTS_TRIAL_TCL)
}

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [info script]] gate_enable.tcl]
gate_enable_check $::env(CLOCK_GATE_ENABLE_MIN)
