# Slew at every pin of the clock tree against the SDC's clock-path limit, at
# one corner and mode a session (see session.tcl for the inputs). Exits 1 on a
# pin over its limit, a clock without a limit or a pin without a slew.
source [file join [file dirname [info script]] session.tcl]
lassign [open_session clock_slew] corner mode

# clock network from the timing graph, through wires, buffers, inverters and
# clock gates, up to the clock pins of registers and macros
proc clock_network {clock} {
  set tree {}
  set sinks {}
  set pending [$clock sources]
  set seen {}
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    set sink 0
    set next {}
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
          set sink 1
        } elseif {$role in {wire combinational}} {
          lappend next [$edge to_pin]
        }
      }
      $edges finish
    }
    if {$sink} {
      lappend sinks $pin
    } else {
      lappend tree $pin
      lappend pending {*}$next
    }
  }
  return [list $tree $sinks]
}

proc pin_slew {pin} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew $transition max]])}]
    }
  }
  return $worst
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [[$pin instance] liberty_cell]
  set master [get_property [$pin instance] ref_name]
  if {[string match fake* $master]} {
    return macro
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
    return buffer
  }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return register
  }
  return other
}

set failed 0
set tag "$corner $mode"
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $::clock_path_limits $name]} {
    puts "FAIL $name $tag: the SDC sets no clock-path maximum transition"
    incr failed
    continue
  }
  set limit [dict get $::clock_path_limits $name]

  lassign [clock_network $clock] tree sinks
  set counts [dict create port 0 buffer 0 gate 0 macro 0 register 0 other 0]
  set worst_slew -1
  set worst_pin ""
  set register_slew 0.0
  set over {}
  set flat {}
  foreach pin [concat $tree $sinks] {
    set kind [pin_kind $pin]
    dict incr counts $kind
    set slew [pin_slew $pin]
    set label [get_full_name $pin]
    if {$slew <= 0} {
      lappend flat $label
    }
    if {$kind eq "register"} {
      set register_slew [expr {max($register_slew, $slew)}]
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $label
    }
    if {$slew > $limit} {
      lappend over [list $slew $label $kind]
    }
  }

  # a pin on any other cell means the trace left the clock tree
  set registers [dict get $counts register]
  set summary "[llength [concat $tree $sinks]] pins ([dict get $counts buffer] on buffers and inverters,\
    [dict get $counts gate] on clock gates, [dict get $counts macro] macro and $registers register clock pins)"
  if {[dict get $counts other] || !$registers} {
    puts "FAIL $name $tag: $summary, [dict get $counts other] on other cells"
    incr failed
    continue
  }
  if {[llength $flat]} {
    puts "FAIL $name $tag: [llength $flat] clock pins have no slew, e.g. [lindex $flat 0]"
    incr failed
    continue
  }
  set detail "worst [format %.1f $worst_slew] ps at $worst_pin, register clock pins at most\
    [format %.1f $register_slew] ps, limit [format %.0f $limit] ps; $summary"
  if {[llength $over]} {
    set kinds {}
    foreach kind {port buffer gate macro register} {
      lappend kinds "[llength [lsearch -all -exact -index 2 $over $kind]] $kind"
    }
    puts "FAIL $name $tag: [llength $over] pins over the limit ([join $kinds {, }]), $detail"
    foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
      lassign $item slew label kind
      puts "  over [format %.1f $slew] ps $label ($kind)"
    }
    incr failed
  } else {
    puts "PASS $name $tag: $detail"
  }
}

foreach name [check_input CHECK_CLOCKS {clk ring_clk}] {
  if {![llength [get_clocks -quiet $name]]} {
    puts "FAIL $name $tag: the SDC defines no such clock"
    incr failed
  }
}
puts "clock_slew: $failed failed"
exit [expr {$failed ? 1 : 0}]
