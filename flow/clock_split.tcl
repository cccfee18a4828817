# The tree builder leaves the last branches of a tree unbuffered: in run r07 a
# BUFx12 drove 13 leaf buffers 45 to 60 um away over 104 um of wire, and their
# inputs saw up to 150 ps at SS on the routed layout against the SDC's 60 ps
# clock-path limit. Slews here are estimated with the resistance that
# extraction gave those routed clock nets (29 ohm/um with vias, against 19 for
# M5). On each clock net with a load over the limit, a driver far from its
# loads' centre gets a buffer at that centre, and the loads are then grouped
# once, each group within extent_limit um and driven by a buffer at its
# centre. A net of few loads gets a repeater on each far branch instead. No
# register takes more than max_levels split buffers below its gate, and an
# ungated register none more below the root buffer.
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
# Split levels on the clock path of a driver, up to its clock gate. Each one
# delays the registers below it against the rest of the gate's group: in run
# r13 the bisection stacked five below the front-end gate, and three
# scan-chain end registers came about 108 ps after the mean clock arrival at
# SS. A split buffer on the root's trunk delays every register alike and is
# not counted.
proc cs_levels {iterm} {
  set levels 0
  set inst [$iterm getInst]
  for {set depth 0} {$depth < 60} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    lassign [cs_pins [$input getNet]] driver
    if {$driver eq ""} {
      break
    }
    if {[string match clksplit_* [$inst getName]] && ![string match clk_root* [[$driver getInst] getName]]} {
      incr levels
    }
    set inst [$driver getInst]
  }
  return $levels
}

proc cs_depth {iterm} {
  set depth 0
  set inst [$iterm getInst]
  while {$depth < 60} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    lassign [cs_pins [$input getNet]] driver
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    incr depth
  }
  return $depth
}

# The fewest groups, each within extent_limit, by k-means from farthest-point
# seeds. Never more than half as many groups as loads.
proc cs_groups {loads extent_limit} {
  set points {}
  foreach l $loads {
    lappend points [cs_xy $l]
  }
  set count [llength $loads]
  set best [list $loads]
  for {set k 2} {$k <= max(2, $count / 2)} {incr k} {
    set cx 0.0
    set cy 0.0
    foreach p $points {
      set cx [expr {$cx + [lindex $p 0]}]
      set cy [expr {$cy + [lindex $p 1]}]
    }
    set seeds [list [list [expr {$cx / $count}] [expr {$cy / $count}]]]
    for {set s 0} {$s < $k} {incr s} {
      set far -1
      set far_point ""
      foreach p $points {
        set near 1e30
        foreach seed $seeds {
          set d [expr {abs([lindex $p 0] - [lindex $seed 0]) + abs([lindex $p 1] - [lindex $seed 1])}]
          set near [expr {min($near, $d)}]
        }
        if {$near > $far} {
          set far $near
          set far_point $p
        }
      }
      lappend seeds $far_point
    }
    # the centroid only seeds the search
    set seeds [lrange $seeds 1 end]

    set labels {}
    for {set pass 0} {$pass < 20} {incr pass} {
      set next {}
      foreach p $points {
        set near 1e30
        set label 0
        for {set s 0} {$s < $k} {incr s} {
          set seed [lindex $seeds $s]
          set d [expr {abs([lindex $p 0] - [lindex $seed 0]) + abs([lindex $p 1] - [lindex $seed 1])}]
          if {$d < $near} {
            set near $d
            set label $s
          }
        }
        lappend next $label
      }
      if {$next eq $labels} {
        break
      }
      set labels $next
      set sums [lrepeat $k {0.0 0.0 0}]
      foreach p $points label $labels {
        lassign [lindex $sums $label] sx sy n
        lset sums $label [list [expr {$sx + [lindex $p 0]}] [expr {$sy + [lindex $p 1]}] [expr {$n + 1}]]
      }
      for {set s 0} {$s < $k} {incr s} {
        lassign [lindex $sums $s] sx sy n
        if {$n} {
          lset seeds $s [list [expr {$sx / $n}] [expr {$sy / $n}]]
        }
      }
    }

    set groups {}
    for {set s 0} {$s < $k} {incr s} {
      set group {}
      foreach l $loads label $labels {
        if {$label == $s} {
          lappend group $l
        }
      }
      if {[llength $group]} {
        lappend groups $group
      }
    }
    set best $groups
    set over 0
    foreach group $groups {
      lassign [cs_extent $group] dx dy
      if {max($dx, $dy) > $extent_limit} {
        incr over
      }
    }
    if {!$over} {
      break
    }
  }
  return $best
}

# Routed nets of few loads can come out far longer than their estimate. In
# run r13, 8 of the 77 clock nets with at most four loads and over 30 um of
# estimated wire routed 1.2 to 1.9 times as long, and two tree-buffer inputs
# reached 68.2 and 67.7 ps at SS on nets estimated at 47.6 and 39.3 ps
# (131 um routed against 96 um estimated, and the far branch's resistance
# 1.8 times its estimate). Nets with more loads routed within 6%, and below
# their estimated slew. Nets of few loads are therefore also estimated with
# their wires 40% longer, and judged by the worse of the two estimates.
set ::cs_few_loads 4
set ::cs_stretch 1.4
set ::cs_stretched {}
proc cs_estimate {} {
  set_wire_rc -clock -resistance [expr {0.029 * $::cs_stretch}] -capacitance [expr {0.175 * $::cs_stretch}]
  estimate_parasitics -placement
  set ::cs_stretched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [cs_pins $net] driver loads
    if {$driver eq "" || ![llength $loads] || [llength $loads] > $::cs_few_loads} continue
    dict set ::cs_stretched [$net getName] [cs_worst $loads]
  }
  set_wire_rc -clock -resistance 0.029 -capacitance 0.175
  estimate_parasitics -placement
}
proc cs_judge {net loads} {
  set worst [cs_worst $loads]
  if {[dict exists $::cs_stretched [$net getName]]} {
    set worst [expr {max($worst, [dict get $::cs_stretched [$net getName]])}]
  }
  return $worst
}

# A long net of few loads gets a buffer halfway from its driver to each group
# of loads farther than extent_limit, so that every far branch takes the
# same one level. Loads near the driver stay on it.
proc cs_repeat {net loads cell extent_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [cs_pins $net] driver
  lassign [cs_xy $driver] dx dy
  set added 0
  foreach group [cs_groups $loads $extent_limit] {
    set n [llength $group]
    set cx 0.0
    set cy 0.0
    set pins {}
    foreach l $group {
      lassign [cs_xy $l] x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
      lappend pins [get_pins [[$l getInst] getName]/[[$l getMTerm] getName]]
    }
    set cx [expr {$cx / $n}]
    set cy [expr {$cy / $n}]
    if {abs($cx - $dx) + abs($cy - $dy) <= $extent_limit} {
      continue
    }
    set name "clksplit_[incr ::cs_count]"
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {($cx + $dx) / 2 / $dbu}] [expr {($cy + $dy) / 2 / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    [[lindex $group 0] getNet] setSigType CLOCK
    incr added
  }
  return $added
}

# One level for the whole net: the loads in groups within extent_limit, a
# buffer at the centre of each group of two or more, all on the net's driver.
# A lone load stays on the driver.
proc cs_spread {net loads cell extent_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [cs_extent $loads] dx dy
  if {max($dx, $dy) <= $extent_limit || [llength $loads] < 3} {
    return 0
  }
  set added 0
  foreach group [cs_groups $loads $extent_limit] {
    set n [llength $group]
    if {$n < 2 || $n == [llength $loads]} {
      continue
    }
    set cx 0.0
    set cy 0.0
    set pins {}
    foreach l $group {
      lassign [cs_xy $l] x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
      lappend pins [get_pins [[$l getInst] getName]/[[$l getMTerm] getName]]
    }
    set name "clksplit_[incr ::cs_count]"
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$cx / $n / $dbu}] [expr {$cy / $n / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    [[lindex $group 0] getNet] setSigType CLOCK
    incr added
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

# Every clock net left over the limit, in either estimate. A net over it in
# the plain estimate stops the stage, since the repair and the routing would
# carry its slew to sign-off.
proc cs_report {limit} {
  cs_estimate
  set over {}
  set long 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [cs_pins $net] driver loads
    if {$driver eq "" || ![llength $loads]} continue
    set worst [cs_worst $loads]
    if {$worst > $limit} {
      lappend over "[$net getName] [format %.1f $worst] ps"
      puts "clock_split: left [format %.1f $worst] ps on [$net getName]"
    } elseif {[cs_judge $net $loads] > $limit} {
      incr long
      puts "clock_split: left [format %.1f [cs_judge $net $loads]] ps on [$net getName] with longer wires"
    }
  }
  puts "clock_split: [llength $over] nets over [format %.1f $limit] ps, and $long more with longer wires"
  if {[llength $over]} {
    utl::error FLW 932 "clock_split: clock nets over [format %.1f $limit] ps: [join $over {, }]"
  }
}

proc cs_centre {loads} {
  set cx 0.0
  set cy 0.0
  foreach l $loads {
    lassign [cs_xy $l] x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  return [list [expr {$cx / [llength $loads]}] [expr {$cy / [llength $loads]}]]
}

# one buffer for every load of a net, halfway from the driver to their centre
proc cs_trunk {net loads cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [cs_pins $net] driver
  lassign [cs_xy $driver] dx dy
  lassign [cs_centre $loads] cx cy
  set pins {}
  foreach l $loads {
    lappend pins [get_pins [[$l getInst] getName]/[[$l getMTerm] getName]]
  }
  set name "clkrepeat_[incr ::cs_count]"
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {($dx + $cx) / 2 / $dbu}] [expr {($dy + $cy) / 2 / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  [[lindex $loads 0] getNet] setSigType CLOCK
  return $name
}

# A buffer of few loads moves halfway from the driver of its input to its
# loads' centre, so that the two nets share the wire. A copy would stand at
# its loads and leave the whole wire on the input net: in run r13's tree
# stage such copies climbed the ungated tree and left delaynet_26_clk at
# 98.9 ps. Returns 0 if the buffer is already there.
proc cs_shift {net loads} {
  lassign [cs_pins $net] driver
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  lassign [cs_pins [$input getNet]] upstream
  if {$upstream eq ""} {
    return 0
  }
  lassign [cs_xy $upstream] ux uy
  lassign [cs_centre $loads] cx cy
  lassign [cs_xy $driver] x y
  set nx [expr {($ux + $cx) / 2}]
  set ny [expr {($uy + $cy) / 2}]
  if {abs($nx - $x) + abs($ny - $y) < [[ord::get_db_block] getDbUnitsPerMicron]} {
    return 0
  }
  set box [$inst getBBox]
  $inst setLocation [expr {round($nx - ([$box xMax] - [$box xMin]) / 2)}] \
    [expr {round($ny - ([$box yMax] - [$box yMin]) / 2)}]
  $inst setPlacementStatus PLACED
  return 1
}

# a net drives registers, macros or gates, not only tree buffers
proc cs_leaf {loads} {
  foreach l $loads {
    if {![regexp {^(BUF|INV)} [[[$l getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_split {cell strong_cell limit extent_limit {max_levels 2}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  cs_estimate
  set todo {}
  set before 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [cs_pins $net] driver loads
    if {$driver eq "" || ![llength $loads]} continue
    set w [cs_judge $net $loads]
    if {$w > $limit} {
      lappend todo [list [cs_depth $driver] $net $w]
      incr before
    }
  }

  # From the root down, so that a net sees the levels already added above it.
  # A net of few loads above the leaves takes a repeater only if a level is
  # left below it: in run r13's tree stage the repeaters on clknet_0_clk_regs
  # and clknet_1_*_0_clk_regs took both levels, and the sixteen-load nets
  # below them got none.
  set added 0
  foreach item [lsort -integer -index 0 $todo] {
    lassign $item depth net w
    lassign [cs_pins $net] driver loads
    set above [cs_levels $driver]
    set room [expr {$max_levels - $above}]
    set a 0

    if {[llength $loads] <= $::cs_few_loads} {
      if {$room >= 2 || ($room >= 1 && [cs_leaf $loads])} {
        set a [cs_repeat $net $loads $cell [expr {$extent_limit * $dbu}]]
      }
      puts "clock_split: [$net getName] [llength $loads] loads, worst [format %.1f $w] ps, $a repeaters, $above split levels above"
      incr added $a
      continue
    }

    # a driver far from its loads' centre gets a buffer there for all of them,
    # if a level is left for the groups below it
    lassign [cs_xy $driver] dx dy
    lassign [cs_centre $loads] cx cy
    if {$room >= 2 && abs($cx - $dx) + abs($cy - $dy) > $extent_limit * $dbu} {
      set pins {}
      foreach l $loads { lappend pins [get_pins [[$l getInst] getName]/[[$l getMTerm] getName]] }
      set name "clksplit_[incr ::cs_count]"
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] -buffer_name $name -net_name ${name}_net
      set net [[lindex $loads 0] getNet]
      $net setSigType CLOCK
      incr a
      incr room -1
    }
    if {$room >= 1} {
      incr a [cs_spread $net $loads $cell [expr {$extent_limit * $dbu}]]
    }
    puts "clock_split: [$net getName] [llength $loads] loads, worst [format %.1f $w] ps, $a buffers, $above split levels above"
    incr added $a
  }
  cs_estimate
  report_worst_slack -max

  # Each net still over the limit takes the next step on its driver, and every
  # clock net is estimated again after each pass, until a pass changes
  # nothing. A changed driver loads the net above it: in run r11 the copy of
  # the fill tree's root buffer left the fill gate at 93.1 ps at SS on the
  # routed layout.
  #   gate: to ICGx8DC_ASAP7_75t_L, then a repeater for all its loads
  #   BUFx12: to strong_cell
  #   root buffer: a repeater halfway down the trunk
  #   few loads: moved once between its input's driver and its loads
  #   then: copied, half the loads on the copy
  # A repeater for all the loads of a gate or of the root delays the whole
  # group alike, so clock_balance takes it up and it counts as no level.
  # The root buffer stays beside the clk pin: moving it to its loads put the
  # port at 223 ps on 34 fF in run r13's first tree stage.
  set stronger 0
  set moved {}
  set changed 1
  for {set pass 0} {$changed && $pass < 16} {incr pass} {
    set changed 0
    set over 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      lassign [cs_pins $net] driver loads
      if {$driver eq "" || ![llength $loads]} continue
      set w [cs_worst $loads]
      if {$w <= $limit} continue
      incr over
      set inst [$driver getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set step ""
      if {[string match ICG* $master] && ![string match ICGx8DC_* $master]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
        set step "$name to ICGx8DC_ASAP7_75t_L"
      } elseif {[string match ICG* $master] || [string match clk_root* $name]} {
        set step "[cs_trunk $net $loads $strong_cell] below $name"
        incr added
      } elseif {[string match BUFx12* $master]} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$strong_cell] 0]
        incr stronger
        set step "$name to $strong_cell"
      } elseif {[string match clktree_trunk* $name] && ![dict exists $moved $name]} {
        # The trunk of the tree built by level is not moved or copied: moving
        # a trunk buffer towards its input lengthened its output, and the
        # copies loaded the net above (a trunk net reached 260.6 ps in trial
        # ct7). Its far loads take repeaters halfway instead.
        dict set moved $name 1
        set count [cs_repeat $net $loads $cell [expr {$extent_limit * $dbu}]]
        incr added $count
        set step "$count repeaters below $name"
      } elseif {[llength $loads] <= $::cs_few_loads && ![dict exists $moved $name] && [cs_shift $net $loads]} {
        dict set moved $name 1
        set step "$name moved"
      } elseif {[cs_copy $net $loads]} {
        set step "$name copied"
      }
      if {$step ne ""} {
        incr changed
        puts "clock_split: pass $pass, [format %.1f $w] ps on [$net getName], [llength $loads] loads, $step"
      } else {
        puts "clock_split: pass $pass, [format %.1f $w] ps on [$net getName], [llength $loads] loads, no step left"
      }
    }
    # An estimate updated net by net missed nets that the copies had loaded
    # (clknet_0_clk_fill at 65.0 ps unseen for a pass), so every net is
    # estimated afresh.
    cs_estimate
    puts "clock_split: pass $pass, $over nets over [format %.1f $limit] ps, $changed changed"
  }
  puts "clock_split: $before nets over [format %.1f $limit] ps before, $added buffers, $stronger stronger drivers"

  cs_report $limit
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::cs_count 0
