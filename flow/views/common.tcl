# parasitics of the layout, or placement estimates where no SPEF is given
proc read_views_parasitics {} {
  if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
  } else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
  }
}

# The views must not carry the environment's driving cell. OpenSTA keeps a
# driving cell ahead of a later set_drive, so the command is left out while
# the SDC is read.
proc read_views_sdc {mode} {
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {
    puts "views: set_driving_cell left out for [llength [lindex $args end]] ports"
  }
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(FLOW_SDC_FILE)
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
  set_propagated_clock [all_clocks]
}

# header line naming the generator
proc add_header {path line} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  set stream [open $path w]
  puts -nonewline $stream "$line\n$text"
  close $stream
}
