# Trial, not part of the flow: the clock tree's cells by kind, with their
# count and power, for judging what the clock schedule costs. Inputs as for
# flow/checks (CHECK_ODB, CHECK_SPEF, CHECK_CORNER, default TT here), and the
# schedule's variables (CLOCK_SCHEDULE, CLOCK_SCHEDULE_STREAM and
# CLOCK_SCHEDULE_STREAM_PORTS, as flow/config.mk sets them) to tell the
# balance buffers of scheduled groups from those of the gates' groups.
# Power is OpenSTA's instance power with the SDC's clocks and no activity
# file, so it compares trials with each other, not with the sign-off's
# power, which reads the bench's activity.
if {![info exists ::env(CHECK_CORNER)]} {
  set ::env(CHECK_CORNER) TT
}
source [file join [file dirname [info script]] .. checks session.tcl]
lassign [open_session clock_power] corner mode
set block [ord::get_db_block]
if {![info exists ::env(CLOCK_SCHEDULE)]} {
  check_fail clock_power "CLOCK_SCHEDULE is not set (give it as flow/config.mk does)"
}
source $::project/flow/schedule_groups.tcl
set scheduled [sched_group_members $block]

proc cp_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc cp_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

# every clock-tree cell below a port, with the registers below each
set ::cp_below {}
proc cp_walk {net cells} {
  upvar $cells found
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[cp_tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
      set name [$inst getName]
      if {[dict exists $found $name]} {
        continue
      }
      dict set found $name $inst
      set out [cp_output $inst]
      set below {}
      if {$out ne "NULL"} {
        set below [cp_walk $out found]
      }
      dict set ::cp_below $name $below
      lappend registers {*}$below
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers [$inst getName]
    }
  }
  return $registers
}

array set keys {}
set scene [sta::parse_scene keys]
set rows {}
foreach port {clk ring_clk} {
  set cells {}
  cp_walk [[$block findBTerm $port] getNet] cells
  dict for {name inst} $cells {
    set master [[$inst getMaster] getName]
    if {$port eq "ring_clk"} {
      set kind "ring_clk tree"
    } elseif {[string match ICG* $master] && [string match *_sched* $name]} {
      set kind "schedule: gate copies"
    } elseif {[string match ICG* $master]} {
      set kind "gates"
    } elseif {[regexp {_sched(_stream)?_(leaf|mid|drive)} $name]} {
      set kind "schedule: copies' levels"
    } elseif {[string match clksched_head_* $name]} {
      set kind "schedule: copy heads"
    } elseif {[regexp {^clksched_\d+$} $name]} {
      set kind "schedule: later groups' leaves"
    } elseif {[regexp {(^|/)clkbal_} $name]} {
      set pure 1
      foreach register [dict get $::cp_below $name] {
        if {![dict exists $scheduled $register]} {
          set pure 0
          break
        }
      }
      set kind [expr {$pure ? "schedule: balance buffers" : "balance buffers of the gates' groups"}]
    } elseif {[regexp {(^|/)clksplit_} $name]} {
      set kind "split buffers"
    } elseif {[regexp {^(clktree_|clk_root)} $name]} {
      set kind "tree levels"
    } else {
      set kind "other clk cells"
    }
    set power [sta::instance_power [sta::find_instance $name] $scene]
    dict lappend rows $kind [lindex $power 3]
  }
}

puts "clock_power: [file tail $::env(CHECK_ODB)], corner $corner, no activity file"
puts [format "%-40s %6s %9s" kind cells mW]
set total_cells 0
set total 0.0
set schedule_cells 0
set schedule_power 0.0
foreach kind [lsort [dict keys $rows]] {
  set values [dict get $rows $kind]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "%-40s %6d %9.3f" $kind [llength $values] [expr {$sum * 1e3}]]
  if {$kind ne "ring_clk tree"} {
    incr total_cells [llength $values]
    set total [expr {$total + $sum}]
  }
  if {[string match schedule:* $kind]} {
    incr schedule_cells [llength $values]
    set schedule_power [expr {$schedule_power + $sum}]
  }
}
puts [format "%-40s %6d %9.3f" "clk tree, all" $total_cells [expr {$total * 1e3}]]
puts [format "%-40s %6d %9.3f" "of it the schedule's" $schedule_cells [expr {$schedule_power * 1e3}]]
if {!$total_cells} {
  check_fail clock_power "no clock-tree cell found below clk"
}
