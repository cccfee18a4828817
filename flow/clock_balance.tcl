# The tree builder balances the subtree below each clock gate against the rest
# only coarsely. In run r09 the 1,249 registers below the front-end gate had
# their clock 74 ps before the 941 ungated ones on average, and paths between
# such groups took most of the 796 hold buffers on data pins. Every group of
# at least 20 registers is brought to the latest group's mean arrival: a gate
# by buffers in front of its clock pin, the ungated registers by buffers in
# front of the highest tree buffers that drive only them. Only delay is added,
# because the split has already set the drivers against the slew limit. One
# BUFx4 gave 28 to 30 ps at SS, so a shortfall within the tolerance is left.
proc cb_group {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return free
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# count and mean clock arrival of the registers of each group
proc cb_means {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set group [cb_group $iterm]
    set name [[$iterm getInst] getName]
    if {[dict exists $::sched_groups $name]} {
      set group [dict get $::sched_groups $name]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$group ne "" && $arrival ne ""} {
      dict lappend arrivals $group $arrival
    }
  }
  set means [dict create]
  dict for {group list} $arrivals {
    set sum 0.0
    foreach value $list {
      set sum [expr {$sum + $value}]
    }
    dict set means $group [list [llength $list] [expr {$sum / [llength $list]}]]
  }
  return $means
}

proc cb_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(BUF|INV|ICG)} [$master getName]]}]
}

proc cb_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# a register's group for the heads below: its schedule group, or free
proc cb_key {inst} {
  if {[dict exists $::sched_groups [$inst getName]]} {
    return [dict get $::sched_groups [$inst getName]]
  }
  return free
}

# a tree buffer below which there are registers of the group only
proc cb_pure {inst key} {
  set name [$inst getName],$key
  if {[dict exists $::cb_pure_cache $name]} {
    return [dict get $::cb_pure_cache $name]
  }
  set pure 0
  set net [cb_output $inst]
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $net ne "NULL"} {
    set pure 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[cb_register $load] ? [cb_key $load] ne $key : ![cb_pure $load $key]} {
        set pure 0
        break
      }
    }
  }
  dict set ::cb_pure_cache $name $pure
  return $pure
}

# The places where a delay reaches every register of a group and nothing
# else: the input of each highest pure tree buffer, and the group's registers
# on a net that also drives others, taken together. The ungated group stops
# at the clock gates; a schedule group is followed through them.
proc cb_heads {net key} {
  set heads {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    if {[cb_register $load]} {
      if {[cb_key $load] eq $key} {
        lappend registers $pin
      }
    } elseif {[string match ICG* $master]} {
      if {$key ne "free"} {
        lappend heads {*}[cb_heads [[$load findITerm GCLK] getNet] $key]
      }
    } elseif {![regexp {^(BUF|INV)} $master]} {
      continue
    } elseif {[cb_pure $load $key]} {
      lappend heads [list $pin]
    } elseif {[cb_output $load] ne "NULL"} {
      lappend heads {*}[cb_heads [cb_output $load] $key]
    }
  }
  if {[llength $registers]} {
    lappend heads $registers
  }
  return $heads
}

proc cb_insert {pins cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cx 0.0
  set cy 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  set name clkbal_[incr ::cb_count]
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {$cx / [llength $pins] / $dbu}] [expr {$cy / [llength $pins] / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
}

proc clock_balance {cell tolerance max_buffers} {
  set means [cb_means]
  if {![dict exists $means free]} {
    utl::error FLW 931 "clock_balance: no ungated clk register found"
  }
  set target ""
  set latest ""
  dict for {group entry} $means {
    lassign $entry count mean
    puts [format "clock_balance: %s %d registers, mean arrival %.1f ps" $group $count $mean]
    if {$count >= 20 && ![dict exists $::sched_offsets $group] && ($target eq "" || $mean > $target)} {
      set target $mean
      set latest $group
    }
  }
  puts [format "clock_balance: target %.1f ps, the mean of %s" $target $latest]

  # the gates' groups first, since their delay reaches the scheduled
  # registers below them too
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach pass {groups schedule} {
    if {$pass eq "schedule"} {
      set means [cb_means]
    }
    set ::cb_pure_cache {}
    dict for {group entry} $means {
      lassign $entry count mean
      set scheduled [dict exists $::sched_offsets $group]
      if {$scheduled != ($pass eq "schedule")} {
        continue
      }
      set goal [expr {$scheduled ? $target + [dict get $::sched_offsets $group] : $target}]
      if {$scheduled && $mean - $goal > $tolerance} {
        puts [format "clock_balance: %s at %.1f ps, %.1f ps after its target %.1f ps" $group $mean \
          [expr {$mean - $goal}] $goal]
      }
      if {$count < 20 || $goal - $mean <= $tolerance} {
        continue
      }
      balance_group $group $mean $goal $cell $max_buffers $port_net
    }
  }
  if {[dict size $::sched_offsets]} {
    dict for {group entry} [cb_means] {
      if {[dict exists $::sched_offsets $group]} {
        lassign $entry count mean
        puts [format "clock_schedule: %s %d registers at %.1f ps, %+.1f ps from the target %.1f ps" \
          $group $count $mean [expr {$mean - $target}] $target]
      }
    }
  }
}

proc balance_group {group mean target cell max_buffers port_net} {
  if {[dict exists $::sched_offsets $group] || $group eq "free"} {
    set heads [cb_heads $port_net $group]
  } else {
    set heads [list [list [get_pins $group/CLK]]]
  }
  if {![llength $heads]} {
    utl::error FLW 976 "clock_balance: no place found for a delay to $group"
  }

  # one buffer gives the step, the rest follow from it
  foreach pins $heads {
    cb_insert $pins $cell
  }
  estimate_parasitics -placement
  set after [lindex [dict get [cb_means] $group] 1]
  set step [expr {$after - $mean}]
  set more 0
  if {$step > 1.0} {
    set more [expr {max(0, min($max_buffers - 1, int(round(($target - $after) / $step))))}]
  }
  for {set index 0} {$index < $more} {incr index} {
    foreach pins $heads {
      cb_insert $pins $cell
    }
  }
  estimate_parasitics -placement
  set final [lindex [dict get [cb_means] $group] 1]
  puts [format "clock_balance: %s from %.1f to %.1f ps against %.1f ps, %d buffers at %d places" \
    $group $mean $final $target [expr {($more + 1) * [llength $heads]}] [llength $heads]]
}
set ::cb_count 0
if {![info exists ::sched_groups]} {
  set ::sched_groups {}
  set ::sched_offsets {}
}
