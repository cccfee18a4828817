# The sign-off tool names the mode in SIGNOFF_MODE. The flow reads func without
# the scan case analysis, so that placement and repair also see the shift paths.
# The files are read inside a procedure so that their variables stay local and
# leave the reading tool's globals alone.
proc read_ifs_constraints {constraints mode hold_test_pins} {
  source $constraints/$mode.sdc
  source $constraints/environment.sdc

  source /opt/signoff/sdc.tcl
  set clk_outside [at_mean_arrival clk]
  set ring_outside [at_mean_arrival ring_clk]

  source $constraints/streams.sdc
  source $constraints/ring.sdc
  source $constraints/scan.sdc
  source $constraints/resets.sdc
  source $constraints/crossings.sdc
}

if {[info exists ::SIGNOFF_MODE]} {
  read_ifs_constraints [file dirname [file normalize [info script]]] $::SIGNOFF_MODE 1
} else {
  read_ifs_constraints [file dirname [file normalize [info script]]] func 0
}
