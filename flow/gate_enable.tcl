# Setup slack at the enable of every clock gate, at the slow corner. A gate
# whose clock comes earlier than its registers' takes that time off its own
# enable path: a register file's gate hangs on an early branch of the tree
# (flow/clock_tree.tcl) and may move further up (flow/clock_macros.tcl). In
# run r17 kernel 0's register-file gate kept +12.7 ps at the tree stage, and
# nothing stopped the flow.

# the macros below a gate's output, through the buffers of its subtree
proc ge_macros {net} {
  set macros {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[$inst getName] ni $macros} {
          lappend macros [$inst getName]
        }
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend todo [$other getNet]
          }
        }
      }
    }
  }
  return $macros
}

proc gate_enable_check {minimum} {
  if {![string is double -strict $minimum]} {
    utl::error FLW 964 "gate_enable: minimum '$minimum' is not a number of ps"
  }
  set gates {}
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    lappend gates [list [get_full_name $cell] $cell]
  }
  if {![llength $gates]} {
    utl::error FLW 962 "gate_enable: no clock gate found"
  }

  set under {}
  set untimed {}
  set worst_group {}
  set counts {}
  foreach clock [all_clocks] {
    dict set counts [get_name $clock] 0
  }
  foreach item [lsort -index 0 $gates] {
    lassign $item name cell
    set inst [sta::sta_to_db_inst $cell]
    set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == ENA"]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    set clocks {}
    if {$clock_pin ne ""} {
      foreach clock [get_property $clock_pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
    set macros {}
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set macros [ge_macros [$output getNet]]
    }

    # kind by the macro below the gate
    set kind registers
    foreach macro $macros {
      set master [[[[ord::get_db_block] findInst $macro] getMaster] getName]
      if {$master eq "fakeregfile_128x64"} {
        set kind regfile
      } elseif {$kind ne "regfile"} {
        set kind sram
      }
    }

    set slack ""
    if {$enable ne "" && [llength $clocks]} {
      foreach path [find_timing_paths -to $enable -path_delay max -corner slow \
          -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
    }
    set drives [expr {[llength $macros] ? [string map {\\ ""} [join $macros ,]] : "-"}]
    set clock_names [expr {[llength $clocks] ? [join $clocks ,] : "-"}]
    foreach clock $clocks {
      dict incr counts $clock
    }
    if {$slack eq ""} {
      puts "gate_enable: $name [[$inst getMaster] getName] clock $clock_names drives $drives\
        ($kind) enable untimed"
      lappend untimed $name
      continue
    }
    puts [format "gate_enable: %s %s clock %s drives %s (%s) enable %.1f ps" \
      $name [[$inst getMaster] getName] $clock_names $drives $kind $slack]
    if {$slack < $minimum} {
      lappend under $name
    }
    if {![dict exists $worst_group $kind] || $slack < [lindex [dict get $worst_group $kind] 0]} {
      dict set worst_group $kind [list $slack $name]
    }
  }

  set worst ""
  foreach kind {regfile sram registers} {
    if {[dict exists $worst_group $kind]} {
      lassign [dict get $worst_group $kind] slack name
      puts [format "gate_enable: worst %s gate enable %.1f ps at %s" $kind $slack $name]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
      }
    }
  }
  set by_clock {}
  dict for {clock count} $counts {
    lappend by_clock "$clock $count"
  }
  set summary "[llength $gates] gates ([join $by_clock {, }]), [llength $untimed] untimed"
  if {$worst ne ""} {
    append summary [format ", worst enable %.1f ps at %s" {*}$worst]
  }
  puts "gate_enable: $summary, minimum $minimum ps"

  if {[llength $untimed]} {
    utl::error FLW 962 "gate_enable: no timed enable path at [join $untimed {, }]"
  }
  if {[llength $under]} {
    utl::error FLW 961 "gate_enable: [llength $under] of [llength $gates] gate enables under\
      $minimum ps: [join $under {, }]"
  }
  puts "gate_enable: PASS, every one of [llength $gates] gate enables at or above $minimum ps"
}
