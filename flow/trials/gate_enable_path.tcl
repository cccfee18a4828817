# Probe, not part of the flow: the setup path into the fill clock gate's
# enable in one corner alone, with the scan case analysis and without it.
# Inputs as for flow/checks (CHECK_ODB, CHECK_SPEF, CHECK_CORNER, CHECK_MODE);
# see runs/r08_final_vt4.rst.
source [file join [file dirname [info script]] .. checks session.tcl]
lassign [open_session gate_en] corner mode
suppress_message STA 1010
report_checks -to u_gate_fill/gate/ENA -path_delay max -format end
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
report_checks -to u_gate_fill/gate/ENA -path_delay max -format end
report_checks -to u_gate_fill/gate/ENA -path_delay max -fields {slew cap} -digits 3
