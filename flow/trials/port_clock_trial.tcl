# Trial hook (CTS_TRIAL_TCL of flow/cts_post.tcl): flow/port_clock.tcl after
# the balance, as the flow would run it.
source [file join [file dirname [info script]] .. port_clock.tcl]
port_clock
