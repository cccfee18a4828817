# Worst register-to-register setup slack of each stage of the filter paths
# (the stage table of the specification), and their spread. Run at SS in func
# mode on the routed layout; see session.tcl for the inputs. Exits 1 on a
# spread over the limit, a stage without endpoints or a register name that
# matches nothing.
source [file join [file dirname [info script]] session.tcl]
lassign [open_session stage_slack] corner mode
set spread_limit [check_input CHECK_SPREAD 120]

set registers {}
foreach instance [all_registers -cells] {
  lappend registers [list [get_full_name $instance] $instance]
}

# The synchronized resets reach every stage as one buffered tree and belong
# to none, so paths from the synchronizers' output stages are left out.
set starts {}
foreach pin [all_registers -clock_pins] {
  if {![reset_output [get_full_name [$pin instance]]]} {
    lappend starts $pin
  }
}

# clk and ring_clk share no period, which every path search reports again
suppress_message STA 1010

proc data_pin {instance} {
  set pins [$instance pin_iterator]
  set found ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin port_name] eq "D"} {
      set found $pin
    }
  }
  $pins finish
  return $found
}

set failed 0
set worst {}
foreach {stage prefix names} $stages {
  set ends {}
  set missing {}
  foreach name $names {
    set count 0
    foreach item [stage_matches $registers $prefix $name] {
      lassign $item label instance
      set pin [data_pin $instance]
      if {$pin eq ""} {
        check_fail stage_slack "$label has no D pin"
      }
      lappend ends $pin
      incr count
    }
    if {!$count} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    puts "FAIL $stage: no register matches [join $missing {, }]"
    incr failed
    continue
  }

  set paths [find_timing_paths -from $starts -to $ends -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack eq ""} {
    puts "FAIL $stage: none of its [llength $ends] endpoints has a register-to-register path"
    incr failed
    continue
  }
  dict set worst $stage $slack
  puts "stage $stage: worst [format %.1f $slack] ps over [llength $ends] endpoints, $from to $to"
}

if {[dict size $worst] == [llength $stages] / 3} {
  set values [dict values $worst]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  foreach {stage value} $worst {
    if {$value == $low} {
      set low_stage $stage
    }
    if {$value == $high} {
      set high_stage $stage
    }
  }
  set spread [expr {$high - $low}]
  set detail "[format %.1f $spread] ps from $low_stage ([format %.1f $low]) to $high_stage\
    ([format %.1f $high]), limit $spread_limit ps"
  if {$spread > $spread_limit} {
    puts "FAIL spread $corner $mode: $detail"
    incr failed
  } else {
    puts "PASS spread $corner $mode: $detail"
  }
}
puts "stage_slack: $failed failed"
exit [expr {$failed ? 1 : 0}]
