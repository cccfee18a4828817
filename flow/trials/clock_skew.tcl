# Useful skew between the filter stages. The repairs even out the paths of a
# stage, not the stages: in run r11 the read address, segment and lane load
# stages left routing with 280 to 420 ps of slack, and the lane write and
# engine stages with 50 to 150 ps. The registers that end a short stage are
# clocked earlier, so that the stage after them gets its slack, and those
# that end a long stage later. The macros' read clocks come straight from
# their gates, because their clock-to-output sits at the start of the engine
# accumulate and read data stages.

proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc skew_arrival {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# clock pins of the registers that end a stage of the stage table
proc skew_stage_pins {stage} {
  set registers {}
  foreach instance [all_registers -cells] {
    lappend registers [list [string map {\\ {}} [get_full_name $instance]] $instance]
  }
  set pins {}
  foreach {name prefix names} $::stages {
    if {$name ne $stage} {
      continue
    }
    foreach register $names {
      foreach item [stage_matches $registers $prefix $register] {
        set clock [get_pins -quiet -of_objects [lindex $item 1] -filter "lib_pin_name == CLK"]
        if {$clock ne ""} {
          lappend pins [sta::sta_to_db_pin $clock]
        }
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 941 "clock_skew: no register ends stage $stage"
  }
  return $pins
}

proc skew_by_net {pins} {
  set groups [dict create]
  foreach iterm $pins {
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  return $groups
}

proc skew_centre {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

proc skew_sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

# a new buffer at the pins' centre, driven from source, driving the pins.
# Made in the database directly: insert_buffer after a reconnection left the
# parasitics estimate inconsistent (EST-0104).
proc skew_buffer {source iterms cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name clkskew_[incr ::skew_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [skew_centre $iterms] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}

# Each net's group of pins moves to a new buffer on the highest net of its
# clock path whose driver switches at least by (target + buffer) before the
# group, below any clock gate.
proc skew_earlier {stage target cell buffer_delay} {
  set block [ord::get_db_block]
  set plan {}
  dict for {name iterms} [skew_by_net [skew_stage_pins $stage]] {
    set net [$block findNet $name]
    set sum 0.0
    foreach iterm $iterms {
      set sum [expr {$sum + [skew_arrival $iterm]}]
    }
    set goal [expr {$sum / [llength $iterms] - $target - $buffer_delay}]
    set chosen ""
    set current $net
    for {set depth 0} {$depth < 12} {incr depth} {
      set driver [skew_driver $current]
      if {$driver eq ""} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set current [$input getNet]
      set upstream [skew_driver $current]
      if {$upstream eq ""} {
        break
      }
      if {[skew_arrival $upstream] <= $goal} {
        set chosen $current
        break
      }
    }
    if {$chosen eq ""} {
      puts "clock_skew: $stage, [llength $iterms] pins on $name: no tap early enough"
      continue
    }
    lappend plan [list $chosen $iterms]
  }

  # the taps are all chosen before the tree changes
  set moved 0
  foreach item $plan {
    lassign $item chosen iterms
    skew_buffer $chosen $iterms $cell
    incr moved [llength $iterms]
  }
  puts "clock_skew: $stage, $moved pins moved earlier"
}

# each net's group of pins behind a buffer of its own
proc skew_later {stage cell} {
  set moved 0
  set block [ord::get_db_block]
  dict for {name iterms} [skew_by_net [skew_stage_pins $stage]] {
    skew_buffer [$block findNet $name] $iterms $cell
    incr moved [llength $iterms]
  }
  puts "clock_skew: $stage, $moved pins moved later"
}

# buffers left without loads, up to the first net that still has some
proc skew_prune {net} {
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
    if {$loads || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# SRAM clock and register-file read clock pins on their gate's output
proc skew_macros {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach name {clk rclk} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set before [skew_arrival $iterm]
      set current [$iterm getNet]
      set gate_net ""
      for {set depth 0} {$depth < 12} {incr depth} {
        set driver [skew_driver $current]
        if {$driver eq ""} {
          break
        }
        set driver_inst [$driver getInst]
        if {[string match ICG* [[$driver_inst getMaster] getName]]} {
          set gate_net $current
          break
        }
        set input [$driver_inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set current [$input getNet]
      }
      if {$gate_net eq "" || $gate_net eq [$iterm getNet]} {
        continue
      }
      set gate [[skew_driver $gate_net] getInst]
      if {![string match ICGx8DC* [[$gate getMaster] getName]]} {
        $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
      }
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $gate_net
      skew_prune $old_net
      estimate_parasitics -placement
      puts "clock_skew: [$inst getName]/$name from [format %.1f $before] to [format %.1f [skew_arrival $iterm]] ps"
    }
  }
}

set ::skew_count 0
