# Port registers clocked late (tree stage, after the balance). The sign-off
# holds every register on a port path within 44.45 ps of the mean clock
# arrival at SS, and the swap stage's pass can take only some 12 ps off by
# faster flavours (run r18: 48.2 to 36.0 ps). On run r19b's placement the
# tree stage put ungated port registers of the fill unit and the sequencer
# up to 70.6 ps after the mean, below two split repeaters. An ungated port
# register more than PORT_CLOCK_LIMIT ps (default 30) after the mean leaves
# its leaf for a BUFx12 leaf of its own on the first net up its clock path
# that the clock reaches by the mean; registers that shared a leaf and take
# the same net share the new leaf. Gated ones are counted and left, since
# their clock cannot pass their gate. The limit is read from the environment
# only, so that flow/config.mk, whose variables are part of every stage's
# environment (doc/spec.rst, Flow stages, Repeatable build), stays as it was.
proc pc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pc_is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

# registers that take an input or drive an output through logic alone, as
# the swap stage finds them (flow/eco_swap.tcl, port_registers)
proc pc_port_registers {block} {
  set regs [dict create]
  set seen [dict create]
  foreach {direction forward} {INPUT 1 OUTPUT 0} {
    set todo {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq $direction && [$bterm getNet] ne "NULL" &&
          !($direction eq "INPUT" && [string match scan_* [$bterm getName]]) &&
          [[$bterm getNet] getSigType] ni {CLOCK POWER GROUND}} {
        lappend todo [$bterm getNet]
      }
    }
    while {[llength $todo]} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[dict exists $seen $forward,[$net getName]]} {
        continue
      }
      dict set seen $forward,[$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[pc_is_register $master]} {
          dict set regs [$inst getName] $inst
          continue
        }
        if {[string match ICG* [$master getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next isSpecial]} {
            continue
          }
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend todo $next
          }
        }
      }
    }
  }
  return $regs
}

proc pc_arrival {iterm} {
  set inst [sta::find_instance [[$iterm getInst] getName]]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  set pin [$inst find_pin [[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

proc port_clock {} {
  set block [ord::get_db_block]
  set limit [expr {[info exists ::env(PORT_CLOCK_LIMIT)] ? double($::env(PORT_CLOCK_LIMIT)) : 30.0}]
  set sum 0.0
  set count 0
  set clocked [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
    dict set clocked [get_full_name [$pin instance]] 1
  }
  if {!$count} {
    utl::error FLW 981 "port_clock: no clk register with an arrival"
  }
  set mean [expr {$sum / $count}]
  # the port registers of clk (ring_clk has a mean of its own)
  set ports [dict create]
  dict for {name inst} [pc_port_registers $block] {
    if {[dict exists $clocked [string map {\\ {}} $name]]} {
      dict set ports $name $inst
    }
  }
  set groups [dict create]
  set gated 0
  set late 0
  set worst 0.0
  dict for {name inst} $ports {
    set clk [$inst findITerm CLK]
    set arrival [pc_arrival $clk]
    if {$arrival eq "" || [$clk getNet] eq "NULL"} {
      continue
    }
    set worst [expr {max($worst, $arrival - $mean)}]
    if {$arrival - $mean <= $limit} {
      continue
    }
    incr late
    # up the clock path through buffers, to the first net reached by the mean
    set leaf [$clk getNet]
    set net $leaf
    set target ""
    for {set depth 0} {$depth < 20} {incr depth} {
      set driver [pc_driver $net]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        break
      }
      if {![regexp {^(BUF|HB)} $master]} {
        break
      }
      set input [$cell findITerm A]
      set up [$input getNet]
      if {$up eq "NULL"} {
        break
      }
      set at [pc_arrival $input]
      if {$at ne "" && $at <= $mean} {
        set target $up
        break
      }
      set net $up
    }
    if {$target eq ""} {
      incr gated
      continue
    }
    dict lappend groups [list [$leaf getName] [$target getName]] $clk
  }
  set created 0
  set moved 0
  dict for {key pins} $groups {
    lassign $key leaf_name net_name
    set net [$block findNet $net_name]
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] px py
      incr x $px
      incr y $py
    }
    set name clkport_[incr created]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $output
      incr moved
    }
  }
  global_connect
  estimate_parasitics -placement
  set after 0.0
  set after_name ""
  dict for {name inst} $ports {
    set arrival [pc_arrival [$inst findITerm CLK]]
    if {$arrival ne "" && abs($arrival - $mean) > $after} {
      set after [expr {abs($arrival - $mean)}]
      set after_name "$name at [format %.1f $arrival] ps"
    }
  }
  puts "port_clock: farthest port register now $after_name"
  dict for {key pins} $groups {
    foreach iterm $pins {
      puts [format "port_clock: %s moved, now at %.1f ps" [[$iterm getInst] getName] [pc_arrival $iterm]]
    }
  }
  puts [format "port_clock: %d port registers, mean %.1f ps, %d over %.0f ps after it (worst %+.1f ps), %d moved to %d leaves of their own, %d left (gated or no net reached by the mean); worst now %.1f ps from the mean" \
    [dict size $ports] $mean $late $limit $worst $moved $created $gated $after]
}
