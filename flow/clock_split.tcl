# The tree builder leaves the last branches of a tree unbuffered: in run r07 a
# BUFx12 drove 13 leaf buffers 45 to 60 um away over 104 um of wire, and their
# inputs saw up to 150 ps at SS on the routed layout against the SDC's 60 ps
# clock-path limit. Slews here are estimated with the resistance that
# extraction gave those routed clock nets (29 ohm/um with vias, against 19 for
# M5). On each clock net with a load over the limit, a driver far from its
# loads' centre gets a buffer at that centre, and the loads are then bisected
# along their longer axis, a buffer at each half's centre, until each net's
# loads lie within extent_limit um of each other.
proc cs_pins {net} {
  set driver ""; set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return [list $driver $loads]
}
proc cs_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc cs_worst {loads} {
  set worst 0.0
  foreach iterm $loads {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
proc cs_extent {loads} {
  set xs {}; set ys {}
  foreach l $loads { lassign [cs_xy $l] x y; lappend xs $x; lappend ys $y }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
# split the loads of net into two halves along the longer axis, one buffer each
proc cs_bisect {net loads cell extent_limit depth} {
  set block [ord::get_db_block]
  lassign [cs_extent $loads] dx dy
  if {max($dx, $dy) <= $extent_limit || [llength $loads] < 2 || $depth > 4} {
    return 0
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach l $loads { lappend keyed [list [lindex [cs_xy $l] $axis] $l] }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set added 0
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
    set group {}
    set cx 0.0; set cy 0.0
    foreach k $part { set l [lindex $k 1]; lappend group $l; lassign [cs_xy $l] x y; set cx [expr {$cx + $x}]; set cy [expr {$cy + $y}] }
    set n [llength $group]
    set cx [expr {$cx / $n / [$block getDbUnitsPerMicron]}]
    set cy [expr {$cy / $n / [$block getDbUnitsPerMicron]}]
    if {$n == 1} { continue }
    set pins {}
    foreach l $group { lappend pins [get_pins [[$l getInst] getName]/[[$l getMTerm] getName]] }
    set name "clksplit_[incr ::cs_count]"
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
    incr added
    # the new net: find it through the first load
    set newnet [[lindex $group 0] getNet]
    $newnet setSigType CLOCK
    incr added [cs_bisect $newnet $group $cell $extent_limit [expr {$depth + 1}]]
  }
  return $added
}
# the loads of a net in two halves along the longer axis, the second half on
# a copy of the driver beside it, each driver at its half's centre. The copy
# takes its input from the driver's input net, so no register gets another
# level of the tree.
proc cs_copy {net loads} {
  set block [ord::get_db_block]
  lassign [cs_pins $net] driver
  set driver_inst [$driver getInst]
  set input [$driver_inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength $loads] < 2} {
    return 0
  }
  lassign [cs_extent $loads] dx dy
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach l $loads { lappend keyed [list [lindex [cs_xy $l] $axis] $l] }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first {}
  set second {}
  foreach k [lrange $keyed 0 [expr {$half - 1}]] { lappend first [lindex $k 1] }
  foreach k [lrange $keyed $half end] { lappend second [lindex $k 1] }

  set name "clkcopy_[incr ::cs_count]"
  set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm Y] connect $copy_net
  foreach l $second {
    $l disconnect
    $l connect $copy_net
  }
  foreach part [list $first $second] inst [list $driver_inst $copy] {
    set cx 0.0
    set cy 0.0
    foreach l $part { lassign [cs_xy $l] x y; set cx [expr {$cx + $x}]; set cy [expr {$cy + $y}] }
    $inst setLocation [expr {round($cx / [llength $part])}] [expr {round($cy / [llength $part])}]
    $inst setPlacementStatus PLACED
  }
  return 1
}

proc clock_split {cell strong_cell limit extent_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_wire_rc -clock -resistance 0.029 -capacitance 0.175
  estimate_parasitics -placement
  set todo {}
  set before 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [cs_pins $net] driver loads
    if {$driver eq "" || [llength $loads] < 2} continue
    set w [cs_worst $loads]
    if {$w > $limit} { lappend todo [list $net $loads $w]; incr before }
  }
  set added 0
  foreach item $todo {
    lassign $item net loads w
    # a driver far from its loads' centre gets a buffer there for all of them
    lassign [cs_pins $net] driver loads
    lassign [cs_xy $driver] dx dy
    set cx 0.0; set cy 0.0
    foreach l $loads { lassign [cs_xy $l] x y; set cx [expr {$cx + $x}]; set cy [expr {$cy + $y}] }
    set cx [expr {$cx / [llength $loads]}]; set cy [expr {$cy / [llength $loads]}]
    set a 0
    if {abs($cx - $dx) + abs($cy - $dy) > $extent_limit * $dbu} {
      set pins {}
      foreach l $loads { lappend pins [get_pins [[$l getInst] getName]/[[$l getMTerm] getName]] }
      set name "clksplit_[incr ::cs_count]"
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] -buffer_name $name -net_name ${name}_net
      set net [[lindex $loads 0] getNet]
      $net setSigType CLOCK
      incr a
    }
    incr a [cs_bisect $net $loads $cell [expr {$extent_limit * $dbu}] 0]
    puts "clock_split: [$net getName] [llength $loads] loads, worst [format %.1f $w] ps, $a buffers"
    incr added $a
  }
  estimate_parasitics -placement
  report_worst_slack -max
  # A net whose loads lie too close together to split keeps its long wire:
  # in run r10 a BUFx12 drove 12 leaf buffers over 27 um and their inputs saw
  # 60.3 ps at SS. Its driver is made stronger instead, and then copied,
  # since another level would move those registers' clock against the port
  # registers.
  # A stronger or copied driver loads the net above it, so the nets are
  # estimated again until none changes: in run r11 the copy of the fill
  # tree's root buffer left the fill gate (an ICGx2) at 93.1 ps at SS on the
  # routed layout. A gate over the limit becomes an ICGx8DC, as the SRAM
  # gates are.
  set stronger 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set after 0
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      lassign [cs_pins $net] driver loads
      if {$driver eq ""} continue
      set w [cs_worst $loads]
      if {$w <= $limit} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && $master ne "ICGx8DC_ASAP7_75t_L"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
        incr changed
        estimate_parasitics -placement
        set resized [cs_worst $loads]
        puts "clock_split: [$inst getName] to ICGx8DC_ASAP7_75t_L, [format %.1f $w] to [format %.1f $resized] ps on [$net getName]"
        set w $resized
      }
      if {$w > $limit && [string match BUFx12* $master]} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$strong_cell] 0]
        incr stronger
        incr changed
        estimate_parasitics -placement
        set upsized [cs_worst $loads]
        puts "clock_split: [$inst getName] to $strong_cell, [format %.1f $w] to [format %.1f $upsized] ps on [$net getName]"
        set w $upsized
      }
      # The root buffer stays beside the clk pin. Copying it moved it to its
      # loads (run r13's first tree stage, 198.7 ps on the trunk), and the
      # port then drove 34 fF at 223 ps and the whole tree came 106 ps later.
      # The trunk gets a repeater halfway to its loads instead.
      if {$w > $limit && [string match clk_root* [$inst getName]]} {
        lassign [cs_xy $driver] dx dy
        set cx 0.0
        set cy 0.0
        set pins {}
        foreach l $loads {
          lassign [cs_xy $l] x y
          set cx [expr {$cx + $x}]
          set cy [expr {$cy + $y}]
          lappend pins [get_pins [[$l getInst] getName]/[[$l getMTerm] getName]]
        }
        set mx [expr {($dx + $cx / [llength $loads]) / 2 / $dbu}]
        set my [expr {($dy + $cy / [llength $loads]) / 2 / $dbu}]
        set name "clkrepeat_[incr ::cs_count]"
        insert_buffer -buffer_cell $strong_cell -load_pins $pins -location [list $mx $my] \
          -buffer_name $name -net_name ${name}_net
        [[lindex $loads 0] getNet] setSigType CLOCK
        incr added
        incr changed
        estimate_parasitics -placement
        set repeated [cs_worst [lindex [cs_pins $net] 1]]
        puts "clock_split: $name on the trunk of [$inst getName], [format %.1f $w] to [format %.1f $repeated] ps on [$net getName]"
        set w $repeated
        if {$w > $limit} { incr after; puts "clock_split: still [format %.1f $w] ps on [$net getName], [llength $loads] loads" }
        continue
      }
      # In run r11 a BUFx16f still gave 71.2 ps to 16 leaf buffers within
      # 30 um, so their load is shared with a copy of the driver.
      if {$w > $limit && ![string match ICG* $master] && [cs_copy $net $loads]} {
        incr changed
        estimate_parasitics -placement
        set copied [cs_worst $loads]
        puts "clock_split: [$inst getName] copied, [format %.1f $w] to [format %.1f $copied] ps on [$net getName]"
        set w $copied
      }
      if {$w > $limit} { incr after; puts "clock_split: still [format %.1f $w] ps on [$net getName], [llength $loads] loads" }
    }
    if {!$changed} {
      break
    }
  }
  puts "clock_split: $before nets over [format %.1f $limit] ps before, $added buffers, $stronger stronger drivers, $after nets over after"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::cs_count 0
