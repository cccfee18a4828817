# Worst path of the final layout in functional mode: setup at SS or TT, hold at
# FF. The inputs are those of the checks in flow/checks.
source [file join [file dirname [info script]] checks session.tcl]
lassign [open_session paths] corner mode

set delay [expr {$corner eq "FF" ? "min" : "max"}]
report_checks -path_delay $delay -digits 1 -fields {slew fanout}
