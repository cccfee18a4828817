# Clock schedule across the filter stages' boundaries (doc/spec.rst, Clock
# schedule). Each entry of CLOCK_SCHEDULE is STAGE:NAME:OFFSET, a register
# name of the stage table (flow/checks/stages.tcl) and its clock offset in ps
# at SS from the balance target, negative for an earlier clock. A later group
# leaves the leaf nets that it shares with other registers for leaf buffers
# of its own on the same nets above. An earlier group leaves its gate for a
# copy of the gate on the same enable, whose clock input hangs
# CLOCK_SCHEDULE_HOIST trunk levels higher, with leaf, middle and driver
# levels of its own below it. clock_balance then brings each group to the
# target plus its offset by delay alone.
# the hooks are sourced inside a procedure, so the stage table is kept global
source [file join [file dirname [info script]] schedule_groups.tcl]

set ::sched_groups {}
set ::sched_offsets {}
set ::sched_heads {}

proc sched_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock gate above a register, and the trunk net that many levels above
# the gate's clock input
proc sched_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [sched_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc sched_trunk {gate levels} {
  set net [[$gate findITerm CLK] getNet]
  set below ""
  for {set level 0} {$level < $levels} {incr level} {
    set driver [sched_driver $net]
    if {$driver eq "" || [string match clk_root* [[$driver getInst] getName]]} {
      break
    }
    set below [$driver getInst]
    set net [[$below findITerm A] getNet]
  }
  return [list $net $below]
}

# With CLOCK_SCHEDULE_HEAD set, a head buffer beside the trunk buffer below
# the tap, on that buffer's input net, drives the copies, so that the trunk
# net gains one pin and no wire. Two levels up on run r18's placement it left
# the earlier group only 28.4 ps ahead of the target (trial q3), against
# 36.8 ps for copies on the net one level up (q1).
proc sched_head {net below} {
  if {[dict exists $::sched_heads [$net getName]]} {
    return [dict get $::sched_heads [$net getName]]
  }
  set block [ord::get_db_block]
  set name clksched_head_[dict size $::sched_heads]
  set head [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_SCHEDULE_HEAD)] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$head findITerm Y] connect $output
  [$head findITerm A] connect $net
  lassign [$below getLocation] x y
  $head setLocation $x [expr {$y + round(1.08 * [$block getDbUnitsPerMicron])}]
  $head setPlacementStatus PLACED
  dict set ::sched_heads [$net getName] $output
  return $output
}

# a tree buffer left without a load goes, and so on up
proc sched_prune {net} {
  set removed 0
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set up [$input getNet]
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $up
  }
  return $removed
}

# the earlier registers below one gate move to a copy of it higher up
proc sched_early {gate pins levels {suffix ""}} {
  set block [ord::get_db_block]
  set name [$gate getName]_sched$suffix
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
  [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
  set old {}
  set items {}
  foreach iterm $pins {
    dict set old [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    lappend items [ct_item $iterm]
  }
  set removed 0
  dict for {net_name old_net} $old {
    incr removed [sched_prune $old_net]
  }
  set prefix [regsub -all {[^A-Za-z0-9]+} $name _]
  set items [ct_level $items BUFx12_ASAP7_75t_SL $::env(CLOCK_LEAF_PINS) $::env(CLOCK_LEAF_SPAN) ${prefix}_leaf]
  if {$::env(CLOCK_SCHEDULE_MID)} {
    set items [ct_level $items BUFx16f_ASAP7_75t_SL $::env(CLOCK_MID_PINS) $::env(CLOCK_MID_SPAN) ${prefix}_mid]
  }
  set items [ct_level $items BUFx24_ASAP7_75t_SL $::env(CLOCK_DRIVER_PINS) $::env(CLOCK_DRIVER_SPAN) ${prefix}_drive]
  ct_connect $items $net
  lassign [ct_centre $items] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lassign [sched_trunk $gate $levels] trunk below
  set tap $trunk
  if {$::env(CLOCK_SCHEDULE_HEAD) ne "" && $below ne ""} {
    set tap [sched_head $trunk $below]
  }
  [$copy findITerm CLK] connect $tap
  puts "clock_schedule: [llength $pins] registers of [$gate getName] on $name, clocked from [$tap getName] on [$trunk getName],\
    $removed tree buffers left without a load removed"
}

proc clock_schedule {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hoist $::env(CLOCK_SCHEDULE_HOIST)
  # scheduled registers by group, a group for each offset
  set ::sched_groups [sched_group_members $block]

  # earlier groups: their registers by gate
  set early {}
  set leaves {}
  set ungated 0
  dict for {name key} $::sched_groups {
    set iterm [[$block findInst $name] findITerm CLK]
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 973 "clock_schedule: $name has no clock net"
    }
    if {[dict get $::sched_offsets $key] < 0} {
      set gate [sched_gate $iterm]
      if {$gate eq "" && [string match stream* $key]} {
        # an ungated capture register stays on its leaf, at the target
        dict unset ::sched_groups $name
        incr ungated
        continue
      }
      if {$gate eq ""} {
        utl::error FLW 974 "clock_schedule: $name of an earlier group has no clock gate above it"
      }
      dict lappend early [list [$gate getName] $key] $iterm
    } else {
      dict lappend leaves [list [[$iterm getNet] getName] $key] $iterm
    }
  }
  if {$ungated} {
    puts "clock_schedule: $ungated capture registers of the stream inputs have no clock gate above them and stay at the target"
  }
  dict for {gate_key pins} $early {
    lassign $gate_key gate_name key
    sched_early [$block findInst $gate_name] $pins $hoist [expr {[string match stream* $key] ? "_stream" : ""}]
  }

  # later groups: a leaf buffer of their own beside each shared one
  set created 0
  dict for {leaf pins} $leaves {
    lassign $leaf net_name key
    set net [$block findNet $net_name]
    set driver [sched_driver $net]
    if {$driver eq ""} {
      utl::error FLW 975 "clock_schedule: leaf net $net_name has no driver"
    }
    set leaf_driver [$driver getInst]
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ni $pins} {
        incr others
      }
    }
    if {!$others} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set name clksched_[incr created]
    set master [$leaf_driver getMaster]
    if {[info exists ::env(CLOCK_SCHEDULE_LEAF_CELL)] && $::env(CLOCK_SCHEDULE_LEAF_CELL) ne ""} {
      set master [[ord::get_db] findMaster $::env(CLOCK_SCHEDULE_LEAF_CELL)]
      if {$master eq "NULL"} {
        utl::error FLW 979 "clock_schedule: no cell $::env(CLOCK_SCHEDULE_LEAF_CELL)"
      }
    }
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    $buffer setLocation [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]
    $buffer setPlacementStatus PLACED
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $output
    }
  }
  global_connect
  puts "clock_schedule: [dict size $::sched_groups] registers, [dict size $early] gate copies for the earlier groups\
    $hoist trunk levels up, $created leaf buffers for the later groups"
}
