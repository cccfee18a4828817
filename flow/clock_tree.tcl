# Tree of clk, built level by level from the placed sinks (doc/spec.rst, Clock
# tree). Each level groups the pins below it by recursive halving along the
# longer side, until a group has at most a level's count of pins within its
# span, and puts one buffer at the centre of each group. Every register sees
# the same levels below its gate; repeaters on the trunk's far branches add
# one level where they stand.
set ::ct_block [ord::get_db_block]
set ::ct_dbu [$::ct_block getDbUnitsPerMicron]
set ::ct_count 0
set ::ct_repeaters 0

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
proc ct_level {items master count span prefix {reach 0}} {
  set inputs {}
  foreach group [ct_groups $items $count $span] {
    lassign [ct_centre $group] x y
    set inst [ct_buffer $master $prefix $x $y]
    set net [[$inst findITerm Y] getNet]
    foreach item $group {
      lassign $item item_x item_y iterm
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      # a load beyond the reach takes a repeater halfway to it
      set distance [expr {(abs($item_x - $x) + abs($item_y - $y)) / double($::ct_dbu)}]
      if {$reach > 0 && $distance > $reach} {
        set repeater [ct_buffer $master ${prefix}_repeat [expr {($x + $item_x) / 2}] [expr {($y + $item_y) / 2}]]
        [$repeater findITerm A] connect $net
        $iterm connect [[$repeater findITerm Y] getNet]
        incr ::ct_repeaters
      } else {
        $iterm connect $net
      }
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

proc clock_tree {leaf mid driver trunk upper reach gate_cell region_span} {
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

  # Below each register-group gate: leaf, middle and driver levels. A gate
  # whose registers spread beyond the region span is copied, one copy a
  # region, each on the same enable and test enable, so that the trunk
  # carries the clock across the block and each copy drives a local tree.
  # Every gate moves to the centre of its drivers as the strongest gate of
  # the library, with the same pins and function.
  set heads {}
  foreach gate $group_gates {
    set prefix [regsub -all {[^A-Za-z0-9]+} [file dirname [$gate getName]] _]
    set gclk [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set regions [ct_groups [ct_loads $gclk] 1000000 $region_span]
    set copy 0
    foreach region $regions {
      if {$copy == 0} {
        set this $gate
        set net $gclk
      } else {
        set this [odb::dbInst_create $::ct_block [[ord::get_db] findMaster $gate_cell] [$gate getName]_copy$copy]
        set net [odb::dbNet_create $::ct_block [$gate getName]_copy${copy}_net]
        $net setSigType CLOCK
        [$this findITerm GCLK] connect $net
        [$this findITerm ENA] connect $enable
        [$this findITerm SE] connect $test
      }
      set items [ct_level $region $leaf_cell $leaf_count $leaf_span ${prefix}_leaf]
      set items [ct_level $items $mid_cell $mid_count $mid_span ${prefix}_mid]
      set items [ct_level $items $driver_cell $driver_count $driver_span ${prefix}_drive]
      ct_connect $items $net
      $this swapMaster [[ord::get_db] findMaster $gate_cell]
      lassign [ct_centre $items] x y
      $this setLocation $x $y
      $this setPlacementStatus PLACED
      lappend heads [ct_item [$this findITerm CLK]]
      incr copy
    }
    puts "clock_tree: [$gate getName] [llength $regions] regions"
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

  # Trunk levels follow until one buffer is left, which the root buffer
  # drives. Above the first level a buffer takes at most upper loads and the
  # span doubles at each level. The clock wire's resistance (19 ohm/um on M5)
  # keeps a net of far loads within about 100 um of wire at the slew limit.
  # Without a branch (CLOCK_TB_BRANCH 0) the register-file gates hang on the
  # first trunk level, so that the buffers' read clocks come about three
  # levels early: their read data
  # starts the engine accumulate stage (n+2), which has no register after the
  # macro. On the second level they added a trunk level for every register in
  # a trial (group means 337.8 to 389.8 ps against 304.8 to 360.3 ps).
  # Trial option, off in the flow: CLOCK_TB_TRUNK_LEVEL above 1 builds the
  # trunk from the heads alone and then hangs each register-file gate on the
  # output of the nearest buffer of that trunk level, as an extra load that
  # changes no level's grouping (design review W1: run r16's buffer read
  # stage, whose read clock came 7.9 ps after the engines' capture clock).
  set tb_level [expr {[info exists ::env(CLOCK_TB_TRUNK_LEVEL)] ? $::env(CLOCK_TB_TRUNK_LEVEL) : 1}]
  # CLOCK_TB_BRANCH above 0 (the flow: config.mk) gives the register-file
  # gates a branch of their own, whose head's input is the only new load on
  # the input net of the trunk level that it names (the top level's input
  # comes from the root), so that no trunk net that the registers' clocks
  # pass through drives a gate's wire (built below, after the trunk).
  set tb_branch [expr {[info exists ::env(CLOCK_TB_BRANCH)] ? $::env(CLOCK_TB_BRANCH) : 0}]
  if {$tb_branch > 0 && $tb_level > 1} {
    utl::error FLW 942 "clock_tree: CLOCK_TB_BRANCH and CLOCK_TB_TRUNK_LEVEL exclude each other"
  }
  if {$tb_level > 1} {
    set items $heads
  } else {
    set items [concat $heads $buffer_gates]
  }
  set counts {}
  set level_inputs {}
  set count $trunk_count
  set span $trunk_span
  while {[llength $counts] == 0 || [llength $items] > 1} {
    set items [ct_level $items $trunk_cell $count $span trunk[expr {[llength $counts] + 1}] $reach]
    lappend counts [llength $items]
    lappend level_inputs $items
    set count $upper
    set span [expr {2 * $span}]
  }
  if {$tb_level > 1} {
    if {$tb_level > [llength $level_inputs]} {
      utl::error FLW 941 "clock_tree: CLOCK_TB_TRUNK_LEVEL $tb_level, the trunk has [llength $level_inputs] levels"
    }
    foreach gate_item $buffer_gates {
      lassign $gate_item gate_x gate_y gate_iterm
      set best ""
      foreach buffer_item [lindex $level_inputs [expr {$tb_level - 1}]] {
        lassign $buffer_item buffer_x buffer_y buffer_iterm
        set distance [expr {abs($buffer_x - $gate_x) + abs($buffer_y - $gate_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $buffer_iterm]
        }
      }
      set net [[[[lindex $best 1] getInst] findITerm Y] getNet]
      if {[$gate_iterm getNet] ne "NULL"} {
        $gate_iterm disconnect
      }
      $gate_iterm connect $net
      puts [format "clock_tree: [[$gate_iterm getInst] getName] on trunk level %d, %s, %.1f um away" \
        $tb_level [$net getName] [expr {[lindex $best 0] / double($::ct_dbu)}]]
    }
  }
  # the root buffer stands at the block's edge, so its one load takes a
  # repeater where it lies beyond the reach
  set root_inst [[lindex $port_loads 0] getInst]
  lassign [$root_inst getLocation] root_x root_y
  set iterm [lindex $items 0 2]
  lassign [[$iterm getInst] getLocation] top_x top_y
  if {(abs($top_x - $root_x) + abs($top_y - $root_y)) / double($::ct_dbu) > $reach} {
    set repeater [ct_buffer $trunk_cell trunk_repeat [expr {($root_x + $top_x) / 2}] [expr {($root_y + $top_y) / 2}]]
    $iterm connect [[$repeater findITerm Y] getNet]
    set iterm [$repeater findITerm A]
    incr ::ct_repeaters
  }
  $iterm connect $root_net
  if {$tb_branch > 0} {
    # a level above the top one stands for the top one
    if {$tb_branch > [llength $level_inputs]} {
      puts "clock_tree: CLOCK_TB_BRANCH $tb_branch, the trunk has [llength $level_inputs] levels: the top one is taken"
      set tb_branch [llength $level_inputs]
    }
    if {$tb_branch < 2} {
      utl::error FLW 943 "clock_tree: CLOCK_TB_BRANCH $tb_branch, the trunk has [llength $level_inputs] levels"
    }
    # The trunk was grouped with the gates on its first level, as in the
    # flow: grouped from the heads alone it took other groups and twice the
    # repeaters on r16's placement, and every register came later. The gates
    # now leave their first-level buffers, and a buffer left with no load
    # goes.
    foreach gate_item $buffer_gates {
      set gate_iterm [lindex $gate_item 2]
      set old_net [$gate_iterm getNet]
      $gate_iterm disconnect
      # a buffer (trunk or repeater) left without a load goes, and so on up
      while {$old_net ne "NULL"} {
        set driver ""
        set loads 0
        foreach other [$old_net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          } elseif {[$other isInputSignal]} {
            incr loads
          }
        }
        if {$loads > 0 || $driver eq "" || ![string match clktree_* [$driver getName]]} {
          break
        }
        set input [$driver findITerm A]
        set up [$input getNet]
        $input disconnect
        puts "clock_tree: [$driver getName], left without a load by the register-file branch, removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $up
      }
    }
    # The branch's head stands beside the buffer of the named trunk level
    # nearest the gates' centre, on that buffer's input net, so that the
    # trunk net gains a pin and no wire; the head drives the gates, with a
    # repeater halfway to a gate beyond the reach. In a first trial the head
    # stood at the gates' centre, 57 to 91 um from the trunk net, and the
    # balance target rose from 412.1 to 421.4 and 456.2 ps on r16's placement.
    lassign [ct_centre $buffer_gates] centre_x centre_y
    set best ""
    foreach buffer_item [lindex $level_inputs [expr {$tb_branch - 1}]] {
      lassign $buffer_item buffer_x buffer_y buffer_iterm
      set distance [expr {abs($buffer_x - $centre_x) + abs($buffer_y - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $buffer_iterm $buffer_x $buffer_y]
      }
    }
    lassign $best distance buffer_iterm buffer_x buffer_y
    set tap [$buffer_iterm getNet]
    # the head's input is the pin that the trunk net gains; CLOCK_TB_BRANCH_CELL
    # may name a smaller buffer than the trunk's
    set head_cell [expr {[info exists ::env(CLOCK_TB_BRANCH_CELL)] && $::env(CLOCK_TB_BRANCH_CELL) ne "" ?
                         $::env(CLOCK_TB_BRANCH_CELL) : $trunk_cell}]
    set head [ct_buffer $head_cell tb_branch $buffer_x [expr {$buffer_y + round(1.08 * $::ct_dbu)}]]
    [$head findITerm A] connect $tap
    set head_net [[$head findITerm Y] getNet]
    foreach gate_item $buffer_gates {
      lassign $gate_item gate_x gate_y gate_iterm
      set far [expr {(abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)) / double($::ct_dbu)}]
      if {$far > $reach} {
        set repeater [ct_buffer $trunk_cell tb_branch_repeat [expr {($buffer_x + $gate_x) / 2}] [expr {($buffer_y + $gate_y) / 2}]]
        [$repeater findITerm A] connect $head_net
        $gate_iterm connect [[$repeater findITerm Y] getNet]
        incr ::ct_repeaters
      } else {
        $gate_iterm connect $head_net
      }
      puts [format "clock_tree: [[$gate_iterm getInst] getName] on the register-file branch, %.1f um from its head" $far]
    }
    puts [format "clock_tree: register-file branch on %s (trunk level %d input), head beside its buffer, %.1f um from the gates' centre" \
      [$tap getName] $tb_branch [expr {$distance / double($::ct_dbu)}]]
  }
  puts "clock_tree: [llength $heads] heads and [llength $buffer_gates] register-file gates, trunk buffers [join $counts { / }] by level,\
    $::ct_repeaters repeaters, $::ct_count buffers"
  global_connect
}
