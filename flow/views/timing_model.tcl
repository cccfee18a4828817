# Liberty model of the block at one corner. VIEWS_CORNER is slow or fast, and
# only that corner's libraries are read, because with several corners loaded
# write_timing_model gives the fast model the slow delays.

set corner $::env(VIEWS_CORNER)
lassign [dict get {slow {SLOW_LIB_FILES ss} fast {FAST_LIB_FILES ff}} $corner] libraries suffix
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# The model must not carry the environment's driving cell. OpenSTA keeps a
# driving cell ahead of a later set_drive, so the command is left out while
# the SDC is read, and every input is then given an ideal drive.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
  puts "views: set_driving_cell left out for [llength [lindex $args end]] ports"
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_SDC_FILE)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]

# ideal transition at every input
set slow_inputs {}
foreach port [get_ports [all_inputs]] {
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    if {[get_property $port $property] != 0} {
      lappend slow_inputs "[get_full_name $port] $property [get_property $port $property]"
    }
  }
}
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  puts [format "views: %s port %s transition rise %.3f fall %.3f ps, propagated %s" \
    [get_name $clock] [get_full_name $port] [get_property $port slew_max_rise] \
    [get_property $port slew_max_fall] [get_property $clock is_propagated]]
  puts [format "views: %s mean register clock arrival %.1f ps" [get_name $clock] \
    [mean_clock_arrival [get_name $clock]]]
}
if {[llength $slow_inputs]} {
  error "views: inputs with a transition after set_drive 0: [join $slow_inputs {, }]"
}

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ifs_$suffix -cell_name ifs $::env(VIEWS_OUT)
puts "views: wrote $::env(VIEWS_OUT)"
