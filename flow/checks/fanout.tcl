# Loads of every register output, counted through buffers and inverters to
# the final sinks, against the datapath limit. See session.tcl for the inputs;
# the count depends on neither corner, mode nor parasitics, so no SPEF is
# read. Exits 1 on a datapath register over the limit.
source [file join [file dirname [info script]] session.tcl]
lassign [open_session fanout 0] corner mode
set limit [check_input CHECK_FANOUT_LIMIT 32]

# Every register but the output stages of the reset synchronizers is held to
# the limit. Each of those drives the synchronous reset of its whole domain,
# which is not datapath; the flow buffers it as a tree and times it over the
# full period like any other path. The first stages and the enable registers
# beside the clock gates drive one load each and need no exception.

proc repeater {instance} {
  set cell [$instance liberty_cell]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc output_pins {instance} {
  set found {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# final sinks of a driver pin, through any depth of buffers and inverters
proc final_sinks {pin} {
  set count 0
  set pending [list $pin]
  while {[llength $pending]} {
    set driver [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$driver net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [sta::net_load_pins $net] {
      if {![$load is_top_level_port] && [repeater [$load instance]]} {
        lappend pending {*}[output_pins [$load instance]]
      } else {
        incr count
      }
    }
  }
  return $count
}

set counted {}
set exempt {}
set registers 0
foreach instance [all_registers -cells] {
  if {[string match fake* [get_property $instance ref_name]]} {
    continue
  }
  incr registers
  set name [get_full_name $instance]
  set loads 0
  foreach pin [output_pins $instance] {
    incr loads [final_sinks $pin]
  }
  if {[reset_output $name]} {
    lappend exempt [list $loads $name]
  } else {
    lappend counted [list $loads $name]
  }
}

if {![llength $counted]} {
  check_fail fanout "no datapath registers found"
}
if {[llength $exempt] != [llength $::reset_outputs]} {
  check_fail fanout "[llength $exempt] registers match the [llength $::reset_outputs] reset synchronizer outputs"
}

set counted [lsort -integer -decreasing -index 0 $counted]
set over 0
foreach item $counted {
  if {[lindex $item 0] > $limit} {
    incr over
  }
}
foreach item [lsort -integer -decreasing -index 0 $exempt] {
  lassign $item loads name
  puts "control $name: $loads loads, not held to the limit"
}
foreach item [lrange $counted 0 [expr {max(4, $over - 1)}]] {
  lassign $item loads name
  puts "[expr {$loads > $limit ? "FAIL" : "PASS"}] $name: $loads loads"
}
set detail "[llength $counted] datapath registers of $registers, worst [lindex $counted 0 0] loads, limit $limit"
if {$over} {
  puts "FAIL fanout: $over over the limit; $detail"
} else {
  puts "PASS fanout: $detail"
}
puts "fanout: [expr {$over ? 1 : 0}] failed"
exit [expr {$over ? 1 : 0}]
