# Trial, not part of the flow: the tree of clk built level by level from the
# placed sinks, sourced from flow/cts_pre.tcl after the root buffer and
# called as, for example,
#   clock_tree {BUFx12_ASAP7_75t_L 24 20} {BUFx16f_ASAP7_75t_L 8 30} \
#     {BUFx24_ASAP7_75t_L 6 50} {BUFx24_ASAP7_75t_L 4 50}
# with CTS_ARGS naming ring_clk alone (runs/r15_final_vt4.rst, Tree stage).
# Each level groups the pins below it by recursive halving along the longer
# side, until a group has at most a level's count of pins within its span,
# and puts one buffer at the centre of each group. Every path from the root
# buffer to a register crosses the same number of levels.
set ::ct_block [ord::get_db_block]
set ::ct_dbu [$::ct_block getDbUnitsPerMicron]
set ::ct_count 0

# an item is {x y iterm}, the input pin to be driven
proc ct_span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::ct_dbu)}]
}

proc ct_groups {items count span} {
  if {[llength $items] <= 1 || ([llength $items] <= $count && [ct_span $items] <= $span)} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [ct_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                 [ct_groups [lrange $sorted $half end] $count $span]]
}

proc ct_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

proc ct_buffer {master prefix x y} {
  set name clktree_${prefix}_[incr ::ct_count]
  set inst [odb::dbInst_create $::ct_block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::ct_block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# one level: a buffer for each group, driving the group's pins; the result
# is the list of the new buffers' inputs
proc ct_level {items master count span prefix} {
  set inputs {}
  foreach group [ct_groups $items $count $span] {
    lassign [ct_centre $group] x y
    set inst [ct_buffer $master $prefix $x $y]
    set net [[$inst findITerm Y] getNet]
    foreach item $group {
      set iterm [lindex $item 2]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend inputs [list $x $y [$inst findITerm A]]
  }
  return $inputs
}

proc ct_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y $iterm]
}

proc ct_loads {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [ct_item $iterm]
    }
  }
  return $items
}

proc ct_connect {items net} {
  foreach item $items {
    set iterm [lindex $item 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

proc clock_tree {leaf mid driver trunk} {
  set block $::ct_block
  # insert_buffer numbers the root buffer's name, so it is found as the
  # clk port's one load
  set port_loads [lsearch -all -inline -not [[[$block findBTerm clk] getNet] getITerms] NULL]
  if {[llength $port_loads] != 1} {
    utl::error FLW 940 "clock_tree: the clk port drives [llength $port_loads] pins, expected the root buffer"
  }
  set root_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  lassign $leaf leaf_cell leaf_count leaf_span
  lassign $mid mid_cell mid_count mid_span
  lassign $driver driver_cell driver_count driver_span
  lassign $trunk trunk_cell trunk_count trunk_span

  # the root's loads: registers, register-group gates and macro gates
  set registers {}
  set group_gates {}
  set sram_gates {}
  set buffer_gates {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers [ct_item $iterm]
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    set macro 0
    foreach load [$gclk getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
        set macro [[[$load getInst] getMaster] getName]
      }
    }
    switch $macro {
      0 { lappend group_gates $inst }
      fakeram_256x128 { lappend sram_gates [ct_item $iterm] }
      default { lappend buffer_gates [ct_item $iterm] }
    }
  }

  # Below each register-group gate: leaf, middle and driver levels. The gate
  # moves to the centre of its drivers and takes the strongest gate of the
  # library, so that its output reaches them within the slew limit.
  set heads {}
  foreach gate $group_gates {
    set prefix [regsub -all {[^A-Za-z0-9]+} [file dirname [$gate getName]] _]
    set gclk [[$gate findITerm GCLK] getNet]
    set items [ct_loads $gclk]
    set count [llength $items]
    set items [ct_level $items $leaf_cell $leaf_count $leaf_span ${prefix}_leaf]
    set items [ct_level $items $mid_cell $mid_count $mid_span ${prefix}_mid]
    set items [ct_level $items $driver_cell $driver_count $driver_span ${prefix}_drive]
    ct_connect $items $gclk
    $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
    lassign [ct_centre $items] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend heads [ct_item [$gate findITerm CLK]]
    puts "clock_tree: [$gate getName] $count registers, [llength $items] drivers"
  }

  # The ungated registers, spread over the whole block, take the same levels
  # and a trunk level in place of the gate. The SRAM gates join at the
  # middle level, so that an SRAM's clock pin comes about when the
  # registers' do.
  set items [ct_level $registers $leaf_cell $leaf_count $leaf_span free_leaf]
  set items [ct_level [concat $items $sram_gates] $mid_cell $mid_count $mid_span free_mid]
  set items [ct_level $items $driver_cell $driver_count $driver_span free_drive]
  set drivers [llength $items]
  set items [ct_level $items $trunk_cell $trunk_count $trunk_span free_root]
  set heads [concat $heads $items]
  puts "clock_tree: [llength $registers] ungated registers and [llength $sram_gates] SRAM gates,\
    $drivers drivers, [llength $items] in place of a gate"

  # The register-file gates hang on the trunk, so the buffers' read clocks
  # come early: their read data starts the engine accumulate stage, which has
  # no register after the macro.
  # Trunk levels follow until one buffer near the middle of the block is
  # left, which the root buffer drives. Above the first level a buffer takes
  # two loads and the span grows by half at each level, because the clock
  # wire's resistance (19 ohm/um on M5) keeps a net of far loads within about
  # 100 um of wire at the slew limit. Three loads within 100 um read 83.5 ps
  # at SS in the estimate.
  set heads [concat $heads $buffer_gates]
  set items $heads
  set counts {}
  set count $trunk_count
  set span $trunk_span
  while {[llength $counts] == 0 || [llength $items] > 1} {
    set items [ct_level $items $trunk_cell $count $span trunk[expr {[llength $counts] + 1}]]
    lappend counts [llength $items]
    set count 2
    set span [expr {1.5 * $span}]
  }
  ct_connect $items $root_net
  puts "clock_tree: [llength $heads] trunk loads, trunk buffers [join $counts { / }] by level, $::ct_count buffers"
  global_connect
}
