# Useful skew at the macros' clocks. A macro's clock-to-output starts the
# stages that read it: in run r11 the engine accumulate stage (n+2) kept
# +141.3 ps from a register file's read data and +240.4 ps from every other
# start, and the read data stage (m+3) +196.6 ps from the SRAMs. The tree
# builder balanced each macro's clock pin with the registers (394 to 456 ps at
# SS), by delay buffers above the macro's own gate and buffers below it.
# Each macro whose read paths keep less than the target is clocked earlier:
# its clock pins hang on the gate's output (cts_pre.tcl has put the gate
# beside them), and the gate's clock input moves up past the delay buffers.
# An earlier write clock comes off the paths into the macro (write data,
# address, enable), and a gate that moves up the tree takes it off its own
# enable, so each of those keeps at least the reserve. A register file's rclk
# alone hangs on the gate, while its wclk moves only with the gate.

proc cm_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc cm_pin {iterm} {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc cm_arrival {iterm} {
  set pin [cm_pin $iterm]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# worst setup slack of the paths from or to a set of pins (ps), or "" if none
proc cm_slack {direction pins} {
  set paths [find_timing_paths -$direction $pins -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# the clock gate above a net, through buffers, and the list of nets on the way
proc cm_gate {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [cm_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# buffers left without loads, up the tree to the first net that still has some
proc cm_prune {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [llength [$net getBTerms]]} {
      return $removed
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $removed
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc clock_macros {target reserve} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set clock_pins {}
    foreach pin_name {clk rclk wclk} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend clock_pins $iterm
      }
    }
    if {![llength $clock_pins]} {
      continue
    }
    set gate [cm_gate [[lindex $clock_pins 0] getNet]]
    if {$gate eq ""} {
      puts "clock_macros: $name has no gate above its clock, left"
      continue
    }
    foreach iterm $clock_pins {
      if {[cm_gate [$iterm getNet]] ne $gate} {
        utl::error FLW 951 "clock_macros: the clock pins of $name hang on different gates"
      }
    }
    set gclk_net [[$gate findITerm GCLK] getNet]
    if {[$gclk_net getITermCount] - 1 > [llength $clock_pins]} {
      puts "clock_macros: $name shares its gate with other loads, left"
      continue
    }

    set cell [get_cells -quiet $name]
    set read_slack [cm_slack from $cell]
    set write_slack [cm_slack to $cell]
    set enable_slack [cm_slack to [cm_pin [$gate findITerm ENA]]]
    if {$read_slack eq "" || $write_slack eq "" || $enable_slack eq ""} {
      utl::error FLW 952 "clock_macros: $name without a timed read, write or gate enable path"
    }
    # the read clock: rclk of a register file, clk of an SRAM
    set read_pin [$inst findITerm rclk]
    if {$read_pin eq "NULL" || [$read_pin getNet] eq "NULL"} {
      set read_pin [lindex $clock_pins 0]
    }
    set want [expr {$target - $read_slack}]
    if {[$read_pin getMTerm] ne "NULL" && [[$read_pin getMTerm] getName] eq "clk"} {
      set want [expr {min($want, $write_slack - $reserve)}]
    }
    set before [cm_arrival $read_pin]
    if {$want < 10.0} {
      puts "clock_macros: $name left at [format %.1f $before] ps (read [format %.1f $read_slack],\
        write [format %.1f $write_slack], enable [format %.1f $enable_slack] ps)"
      continue
    }

    # The read clock pin straight on the gate's output. A register file's
    # wclk stays on the tree's buffers below the gate: the gate beside the
    # macro gave 64 ps at SS into both 25 fF pins in the estimate (tree-stage
    # trial on run r11's placement), over the 60 ps clock-path limit.
    set removed 0
    set old [$read_pin getNet]
    if {$old ne $gclk_net} {
      $read_pin disconnect
      $read_pin connect $gclk_net
      incr removed [cm_prune $old]
    }
    estimate_parasitics -placement
    set direct [cm_arrival $read_pin]

    # The gate's clock input moves up past the delay buffers that the tree
    # builder put above it to balance it with the registers, never past a
    # buffer of the tree itself, to the earliest of those nets that keeps
    # the gain within what the write and enable paths allow.
    set clock_in [$gate findITerm CLK]
    set gate_in [cm_arrival $clock_in]
    set room [expr {min($want, $write_slack - $reserve, $enable_slack - $reserve) - ($before - $direct)}]
    set chosen ""
    set net [$clock_in getNet]
    for {set depth 0} {$depth < 16 && $room > 0} {incr depth} {
      set driver [cm_driver $net]
      if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
      set upstream [cm_driver $net]
      if {$upstream eq "" || $gate_in - [cm_arrival $upstream] > $room} {
        break
      }
      set chosen $net
    }
    set old_in [$clock_in getNet]
    if {$chosen ne ""} {
      $clock_in disconnect
      $clock_in connect $chosen
      incr removed [cm_prune $old_in]
      estimate_parasitics -placement
    }
    set after [cm_arrival $read_pin]
    puts "clock_macros: $name from [format %.1f $before] to [format %.1f $after] ps\
      (wanted [format %.1f $want] earlier; read [format %.1f $read_slack] to\
      [format %.1f [cm_slack from $cell]], write [format %.1f $write_slack] to\
      [format %.1f [cm_slack to $cell]], enable [format %.1f $enable_slack] to\
      [format %.1f [cm_slack to [cm_pin [$gate findITerm ENA]]]] ps), $removed buffers removed,\
      gate on [expr {$chosen eq "" ? [$old_in getName] : [$chosen getName]}]"
    incr moved
  }
  puts "clock_macros: $moved macros clocked earlier"
}
