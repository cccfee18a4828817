# Trial, not part of the flow: flow/cts_post.tcl with the clock split of
# clock_split.tcl ahead of the repair. Given as POST_CTS_TCL on make's command
# line for a trial variant; see runs/r08_final_vt4.rst.
source [file join [file dirname [info script]] .. reload_sdc.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# trial: split the far loads of slow clock nets before the repair
source [file join [file dirname [info script]] clock_split.tcl]
clock_split BUFx12_ASAP7_75t_L 50 30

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
