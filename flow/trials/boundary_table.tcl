# Trial, not part of the flow: the filter stages' registers by name, with the
# worst setup into them and out of them, the worst hold into and out of them,
# and their mean clock arrival. Inputs as for flow/checks (CHECK_ODB,
# CHECK_SPEF, CHECK_CORNER, CHECK_MODE); setup is read at SS and hold at FF,
# so the table is read from two runs. A name that matches no register fails.
source [file join [file dirname [info script]] .. checks session.tcl]
lassign [open_session boundary_table] corner mode
suppress_message STA 1010

set registers {}
foreach instance [all_registers -cells] {
  lappend registers [list [get_full_name $instance] $instance]
}
set starts {}
foreach pin [all_registers -clock_pins] {
  if {![reset_output [get_full_name [$pin instance]]]} {
    lappend starts $pin
  }
}

# the worst path of a search, as slack and the other end's register name
proc worst {paths side} {
  set slack ""
  set other ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set other [get_full_name [get_property $path $side]]
    }
  }
  if {$slack eq ""} {
    return [list "-" "-"]
  }
  return [list [format %.1f $slack] [regsub {(\[\d+\])*(\$_\w+)?/\w+$} $other {}]]
}

set failed 0
puts "boundary_table: $corner $mode, setup at max, hold at min, arrival in ps"
foreach {stage prefix names} $stages {
  foreach name $names {
    set items [stage_matches $registers $prefix $name]
    if {![llength $items]} {
      puts "FAIL $stage $name: no register matches"
      incr failed
      continue
    }
    set data {}
    set clocks {}
    foreach item $items {
      lappend data {*}[get_pins -of_objects [lindex $item 1] -filter "lib_pin_name == D"]
      lappend clocks {*}[get_pins -of_objects [lindex $item 1] -filter "lib_pin_name == CLK"]
    }
    set sum 0.0
    set count 0
    foreach pin $clocks {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    set mean [expr {$count ? [format %.1f [expr {$sum / $count}]] : "-"}]
    set row [list $stage $name [llength $items] $mean]
    foreach delay {max min} {
      lappend row {*}[worst [find_timing_paths -from $starts -to $data -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1] startpoint]
      lappend row {*}[worst [find_timing_paths -from $clocks -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1] endpoint]
    }
    lassign $row stage name count mean setup_in from setup_out to hold_in hold_from hold_out hold_to
    puts "group $stage | $name | $count regs | clock $mean | setup in $setup_in from $from | setup out $setup_out to $to\
      | hold in $hold_in from $hold_from | hold out $hold_out to $hold_to"
  }
}
puts "boundary_table: $failed failed"
exit [expr {$failed ? 1 : 0}]
