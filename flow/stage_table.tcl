# worst setup of each filter stage at SS, register to register, from the
# stage table that the spread check reads. The table is read at global level
# because its procs look up ::stages and ::reset_outputs.
uplevel #0 [list source [file join [file dirname [info script]] checks stages.tcl]]

# launch clock pins of every register but the reset synchronizers' output
# stages, whose tree reaches every stage and belongs to none
proc filter_stage_starts {} {
  set starts {}
  foreach pin [all_registers -clock_pins] {
    if {![reset_output [string map {\\ {}} [get_full_name [$pin instance]]]]} {
      lappend starts $pin
    }
  }
  return $starts
}

# D pins of each stage's registers, as a dict stage -> pins
proc filter_stage_ends {} {
  set registers {}
  foreach instance [all_registers -cells] {
    lappend registers [list [string map {\\ {}} [get_full_name $instance]] $instance]
  }
  set ends {}
  foreach {stage prefix names} $::stages {
    set pins {}
    foreach name $names {
      foreach item [stage_matches $registers $prefix $name] {
        lappend pins {*}[get_pins -quiet -of_objects [lindex $item 1] -filter "lib_pin_name == D"]
      }
    }
    if {![llength $pins]} {
      error "stage table: no register D pin in stage $stage"
    }
    dict set ends $stage $pins
  }
  return $ends
}

proc filter_stage_slack {starts pins} {
  set worst ""
  foreach path [find_timing_paths -from $starts -to $pins -path_delay max -corner slow -group_path_count 1 \
      -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# prints the table and returns it as a dict stage -> worst slack
proc print_stage_table {prefix starts ends} {
  set table {}
  dict for {stage pins} $ends {
    set worst [filter_stage_slack $starts $pins]
    if {$worst eq ""} {
      error "stage table: stage $stage has no register-to-register path"
    }
    puts "$prefix stage $stage [format %.1f $worst] ps"
    dict set table $stage $worst
  }
  set low [tcl::mathfunc::min {*}[dict values $table]]
  set high [tcl::mathfunc::max {*}[dict values $table]]
  puts "$prefix stage spread [format %.1f [expr {$high - $low}]] ps, from [format %.1f $low] to [format %.1f $high] ps"
  return $table
}
