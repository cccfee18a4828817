# Trial, not part of the flow: clock insertion delay and series levels of the
# clk tree by clock gate group, and for the port registers. Inputs as for
# flow/checks (CHECK_ODB, CHECK_SPEF, CHECK_CORNER, CHECK_MODE). A tree-stage
# database takes CHECK_SPEF=estimate (placement parasitics, clock wires on
# M5), a routed one its SPEF. Levels count the buffers, inverters and gates
# between the clk port and the register, split buffers among them.
source [file join [file dirname [info script]] .. checks session.tcl]
lassign [open_session tree_table] corner mode
set block [ord::get_db_block]

proc tt_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# levels, split levels and nearest gate above a clock net, cached by net
set ::tt_cache {}
proc tt_path {net} {
  set name [$net getName]
  if {[dict exists $::tt_cache $name]} {
    return [dict get $::tt_cache $name]
  }
  if {[llength [$net getBTerms]]} {
    set result [list 0 0 ungated [[lindex [$net getBTerms] 0] getName]]
  } else {
    set driver [tt_driver $net]
    set result [list 0 0 unknown ""]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lassign [tt_path [$input getNet]] levels splits gate port
        incr levels
        if {[string match clksplit_* [$inst getName]]} {
          incr splits
        }
        if {[string match ICG* $master]} {
          set gate [$inst getName]
        }
        set result [list $levels $splits $gate $port]
      }
    }
  }
  dict set ::tt_cache $name $result
  return $result
}

# registers that take an input or drive an output through logic alone, and
# the chains' last registers, which drive scan_out
proc tt_sequential {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}
proc tt_port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  set seen {}
  foreach {direction forward} {INPUT 1 OUTPUT 0} {
    set todo {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] eq $direction && $net ne "NULL" &&
          !($direction eq "INPUT" && [string match scan_* [$bterm getName]]) &&
          [$net getSigType] ni {CLOCK POWER GROUND}} {
        lappend todo $net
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
        if {[tt_sequential $master]} {
          if {![string match ICG* [$master getName]]} {
            dict set registers [$inst getName] 1
          }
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
  return $registers
}

# clock pins of the clk registers
set rows {}
set sum 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  lassign [tt_path [$iterm getNet]] levels splits gate port
  if {$port ne "clk"} {
    continue
  }
  lappend rows [list [[$iterm getInst] getName] $gate $arrival $levels $splits]
  set sum [expr {$sum + $arrival}]
}
if {![llength $rows]} {
  puts "tree_table: ERROR no clk register with an arrival"
  exit 1
}
set mean [expr {$sum / [llength $rows]}]
set ports [tt_port_registers]

proc tt_line {label list mean} {
  set arrivals {}
  set levels {}
  set splits {}
  foreach row $list {
    lappend arrivals [lindex $row 2]
    lappend levels [lindex $row 3]
    lappend splits [lindex $row 4]
  }
  set arrivals [lsort -real $arrivals]
  set levels [lsort -integer $levels]
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  set average [expr {$total / [llength $arrivals]}]
  set off [expr {max([lindex $arrivals end] - $mean, $mean - [lindex $arrivals 0])}]
  puts [format "%-34s %6d %7.1f %7.1f %7.1f %7.1f %4d %4d %4d" $label [llength $list] \
    [lindex $arrivals 0] $average [lindex $arrivals end] $off \
    [lindex $levels 0] [lindex $levels end] [lindex [lsort -integer $splits] end]]
}

puts "tree_table: [file tail [check_input CHECK_ODB {}]], corner $corner, mode $mode,\
  [llength $rows] clk registers, mean insertion [format %.1f $mean] ps"
puts [format "%-34s %6s %7s %7s %7s %7s %4s %4s %4s" group count min mean max "from" lvmin lvmax split]
set groups [dict create]
set port_rows {}
foreach row $rows {
  dict lappend groups [lindex $row 1] $row
  if {[dict exists $ports [lindex $row 0]]} {
    lappend port_rows $row
  }
}
foreach gate [lsort [dict keys $groups]] {
  tt_line [string map {\\ {}} $gate] [dict get $groups $gate] $mean
}
tt_line "port registers" $port_rows $mean

# the port registers farthest from the mean
set far {}
foreach row $port_rows {
  lappend far [list [expr {abs([lindex $row 2] - $mean)}] {*}$row]
}
foreach item [lrange [lsort -real -decreasing -index 0 $far] 0 4] {
  lassign $item off name gate arrival levels splits
  puts [format "tree_table: port register %s at %.1f ps (%+.1f), %d levels, %d split, below %s" \
    [string map {\\ {}} $name] $arrival [expr {$arrival - $mean}] $levels $splits [string map {\\ {}} $gate]]
}
