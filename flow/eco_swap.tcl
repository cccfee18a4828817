# Last timing misses on the rerouted ECO database, mended by threshold swaps
# only. A swap keeps the cell's footprint and pins, so the wiring stays as
# routed and the extracted parasitics stay valid for the whole session. The
# ECO's own repair sees no wire on the nets that it creates: in run r08 a hold
# buffer it put on the ref_fill_valid input came out 71 ps slower once routed
# and left the fill gate's enable 57.9 ps short at SS. Here every figure
# comes from the routed wiring.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_swap_in.odb
source $::env(LAYER_PARASITICS_FILE)

# parasitics from flow/eco_extract.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_swap.spef
}
# the routed stages take the inputs' hold at the sign-off budget
set ::env(IFS_INPUT_HOLD_MARGIN) 0
source [file join [file dirname [info script]] reload_sdc.tcl]

# margins and targets in ps, the session's time unit
set setup_margin $::env(SWAP_SETUP_MARGIN)
set hold_margin $::env(SWAP_HOLD_MARGIN)
set port_skew_target $::env(SWAP_PORT_SKEW)
set slew_target [expr {$::env(SWAP_SLEW_FRACTION) * $::env(SWAP_SLEW_LIMIT)}]

proc ps {value} {
  return [format %.1f $value]
}

# worst slack from a path search: worst_slack read -1165.9 ps after the
# swaps of one round in a trial on r10's layout, where the worst path had
# +17.8 ps
proc path_slack {delay corner} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
      -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_state {label} {
  puts "swap: $label setup slow [ps [path_slack max slow]] ps,\
    hold fast [ps [path_slack min fast]] ps,\
    hold slow [ps [path_slack min slow]] ps"
}

# threshold flavours, slowest first
set flavors {R L SL}

proc flavor_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
    return [list $stem $flavor]
  }
  return {}
}

# the master one flavour faster (step 1) or slower (step -1), or ""
proc neighbour {master step} {
  set parsed [flavor_of $master]
  if {$parsed eq ""} {
    return ""
  }
  lassign $parsed stem flavor
  set index [expr {[lsearch $::flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $::flavors]} {
    return ""
  }
  set name $stem[lindex $::flavors $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# cells are handled as timing-graph objects: their names carry brackets that
# a name pattern would take as wildcards
set swaps 0
proc swap {cell master} {
  set old [get_property $cell ref_name]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  incr ::swaps
  return $old
}

proc cell_of_pin {pin} {
  return [get_cells -quiet -of_objects $pin]
}

proc master_of {cell} {
  return [get_property $cell ref_name]
}

proc is_sequential {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} $master]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# worst setup and hold slack over a cell's pins and both corners
proc cell_slacks {cell} {
  set setup 1e6
  set hold 1e6
  foreach pin [get_pins -quiet -of_objects $cell] {
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {$s ne "" && $s < $setup} { set setup $s }
    if {$h ne "" && $h < $hold} { set hold $h }
  }
  return [list $setup $hold]
}

# failing endpoints and the cell names on their worst paths, read before any
# swap, since a swap frees the paths that the search returned
proc failing_paths {delay corner margin {ends {}}} {
  set found {}
  set scope {}
  set count 300
  if {[llength $ends]} {
    set scope [list -from $::filter_starts -to $ends]
    set count [llength $ends]
  }
  foreach end [find_timing_paths {*}$scope -path_delay $delay -corner $corner -group_path_count $count \
      -endpoint_path_count 1 -slack_max $margin] {
    set cells {}
    foreach pin [[$end path] pins] {
      set cell [cell_of_pin $pin]
      if {$cell ne "" && [data_cell $cell] && $cell ni $cells} {
        lappend cells $cell
      }
    }
    lappend found [list [get_property $end endpoint] $cells]
  }
  return $found
}

proc endpoint_slack {pin side} {
  return [get_property $pin slack_$side]
}

# setup at slow: the cells of each failing path one flavour faster, each kept
# only where it leaves hold no worse than the margin or than before
proc mend_setup {margin hold_margin {ends {}} {label setup}} {
  for {set round 0} {$round < 6} {incr round} {
    set ::seen_setup {}
    set paths [failing_paths max slow $margin $ends]
    if {![llength $paths]} {
      return
    }
    set kept 0
    foreach item $paths {
      lassign $item endpoint cells
      foreach inst $cells {
        if {[endpoint_slack $endpoint max] >= $margin} {
          break
        }
        set key [get_full_name $inst]
        if {[dict exists $::seen_setup $key]} {
          continue
        }
        dict set ::seen_setup $key 1
        set faster [neighbour [master_of $inst] 1]
        if {$faster eq ""} {
          continue
        }
        lassign [cell_slacks $inst] setup_before hold_before
        set old [swap $inst $faster]
        lassign [cell_slacks $inst] setup_after hold_after
        if {$setup_after <= $setup_before ||
            ($hold_after < $hold_margin && $hold_after < $hold_before)} {
          swap $inst $old
        } else {
          incr kept
        }
      }
    }
    report_state "$label round $round, $kept cells faster"
    if {!$kept} {
      return
    }
  }
}

# hold: cells on each failing path one flavour slower, where setup keeps the
# margin
proc mend_hold {margin setup_margin} {
  for {set round 0} {$round < 6} {incr round} {
    set ::seen_hold {}
    set paths {}
    foreach corner {fast slow} {
      lappend paths {*}[failing_paths min $corner $margin]
    }
    if {![llength $paths]} {
      return
    }
    set kept 0
    foreach item $paths {
      lassign $item endpoint cells
      foreach inst $cells {
        if {[endpoint_slack $endpoint min] >= $margin} {
          break
        }
        set key [get_full_name $inst]
        if {[dict exists $::seen_hold $key]} {
          continue
        }
        dict set ::seen_hold $key 1
        set slower [neighbour [master_of $inst] -1]
        if {$slower eq ""} {
          continue
        }
        lassign [cell_slacks $inst] setup_before hold_before
        set old [swap $inst $slower]
        lassign [cell_slacks $inst] setup_after hold_after
        if {$hold_after <= $hold_before || $setup_after < $setup_margin} {
          swap $inst $old
        } else {
          incr kept
        }
      }
    }
    report_state "hold round $round, $kept cells slower"
    if {!$kept} {
      return
    }
  }
}

# registers that take an input or drive an output through logic alone. The
# chains' last registers drive scan_out in every mode, and sign-off counts
# them: in run r11 one of them was 62.8 ps from the mean, unseen here.
proc port_registers {} {
  set block [ord::get_db_block]
  set regs {}
  set seen {}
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
        if {[is_sequential [$master getName]]} {
          if {![string match ICG* [$master getName]]} {
            dict set regs [plain_name [$inst getName]] 1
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
  return [dict keys $regs]
}

# the instance that drives a pin's net
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [cell_of_pin $other]
  }
  return ""
}

# the clock input of a tree cell: A of a buffer or inverter, CLK of a gate
proc clock_input {cell} {
  foreach name {A CLK} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

# port registers far from the mean clock arrival at slow: the nearest cell up
# their clock path that still has a flavour to step to, faster for a late
# register and slower for an early one. Returns the worst offset. Each pass
# took about 5 ps off the worst in run r10, and three passes stopped at
# 40.1 ps, so the passes go on up the tree.
proc mend_port_skew {target {apply 1}} {
  set latencies [dict get [::clock_arrival::latencies] clk]
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  set mean [sta::time_sta_ui [expr {$sum / [dict size $latencies]}]]
  set regs {}
  foreach name [port_registers] {
    dict set regs $name 1
  }
  set worst 0.0
  set steps {}
  dict for {pin corners} $latencies {
    set inst [plain_name [get_full_name [get_cells -of_objects $pin]]]
    if {![dict exists $regs $inst]} {
      continue
    }
    set off [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
    set worst [expr {max($worst, abs($off))}]
    if {abs($off) <= $target || !$apply} {
      continue
    }
    puts "swap: port register $inst clocked [ps $off] ps from the mean"
    set step [expr {$off > 0 ? 1 : -1}]
    set cell [driver_of $pin]
    for {set depth 0} {$cell ne "" && $depth < 12} {incr depth} {
      if {[neighbour [master_of $cell] $step] ne ""} {
        dict set steps [get_full_name $cell] [list $cell $step]
        break
      }
      set input [clock_input $cell]
      set cell [expr {$input eq "" ? "" : [driver_of $input]}]
    }
  }
  puts "swap: port registers [dict size $regs], worst [ps $worst] ps from the mean [ps $mean] ps"
  dict for {name item} $steps {
    lassign $item cell step
    set other [neighbour [master_of $cell] $step]
    swap $cell $other
    puts "swap: clock cell $name to $other"
  }
  return $worst
}

# input pins whose slew passes the target: the net's driver in the fastest
# flavour
proc mend_slew {target} {
  set drivers {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $target} {
      set driver [driver_of $pin]
      if {$driver ne ""} {
        dict set drivers [get_full_name $driver] $driver
      }
      puts "swap: slew [ps $slew] ps at [get_full_name $pin]"
    }
  }
  dict for {name driver} $drivers {
    set faster [neighbour [master_of $driver] 2]
    if {$faster eq ""} {
      set faster [neighbour [master_of $driver] 1]
    }
    if {$faster ne ""} {
      swap $driver $faster
      puts "swap: driver $name to $faster"
    } else {
      puts "swap: driver $name ([master_of $driver]) has no faster flavour"
    }
  }
}

# data pins of the filter-stage registers, from the stage table that the
# spread check reads
source [file join [file dirname [info script]] checks stages.tcl]

proc stage_ends {} {
  set registers {}
  foreach instance [all_registers -cells] {
    lappend registers [list [plain_name [get_full_name $instance]] $instance]
  }
  set ends {}
  foreach {stage prefix names} $::stages {
    set pins {}
    foreach name $names {
      foreach item [stage_matches $registers $prefix $name] {
        lappend pins {*}[get_pins -quiet -of_objects [lindex $item 1] -filter "lib_pin_name == D"]
      }
    }
    dict set ends $stage $pins
  }
  return $ends
}

# prints the stage table and returns it as a dict of worst slacks
proc report_stages {label ends} {
  set low 1e6
  set high -1e6
  set table {}
  dict for {stage pins} $ends {
    set worst 1e6
    foreach path [find_timing_paths -from $::filter_starts -to $pins -path_delay max -corner slow -group_path_count 1 \
        -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts "swap: $label stage $stage [ps $worst] ps"
    set low [expr {min($low, $worst)}]
    set high [expr {max($high, $worst)}]
    dict set table $stage $worst
  }
  puts "swap: $label stage spread [ps [expr {$high - $low}]] ps, from [ps $low] to [ps $high] ps"
  return $table
}

proc least_stage {table} {
  return [tcl::mathfunc::min {*}[dict values $table]]
}

# cells of the clock trees, found from the clock ports through every cell up
# to the registers' and macros' clock pins. Some nets of the tree are not
# marked as clock nets, so their type is not used.
proc clock_cells {} {
  set block [ord::get_db_block]
  set found {}
  set todo {}
  foreach name {clk ring_clk} {
    lappend todo [[$block findBTerm $name] getNet]
  }
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || ([is_sequential $master] && ![string match ICG* $master])} {
        continue
      }
      dict set found [plain_name [$inst getName]] 1
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend todo [$other getNet]
        }
      }
    }
  }
  return $found
}

# data cells that a threshold step may change: no register, gate, macro or
# clock-tree cell
proc data_cell {cell} {
  if {[is_sequential [master_of $cell]]} {
    return 0
  }
  return [expr {![dict exists $::clock_tree [plain_name [get_full_name $cell]]]}]
}

# cells with a pin on any net of the given cells, named as in the recovery
proc touching_cells {cells} {
  set found {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach other [get_pins -quiet -of_objects $net] {
        set owner [cell_of_pin $other]
        if {$owner ne ""} {
          dict set found [get_full_name $owner] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# stage ends under their stage's limit, with the data cells of their worst
# paths
proc stage_misses {ends limits} {
  set misses {}
  dict for {stage pins} $ends {
    lappend misses {*}[failing_paths max slow [dict get $limits $stage] $pins]
  }
  return $misses
}

# Slowed cells to put back for stage ends under their limit. A slower cell
# costs a path time without lying on it, through its input load on a path net
# or the slew that it gives a side input (run r13: the residual stage lost
# 1.3 ps with none of its cells slowed). The cells on the nets of the worst
# path go back first, and the whole fan-in cone with the cells on its nets
# where those hold no slowed cell.
proc stage_restore {misses slowed} {
  set restore {}
  set cone_ends {}
  foreach item $misses {
    lassign $item endpoint cells
    set found 0
    foreach name [touching_cells $cells] {
      if {[dict exists $slowed $name]} {
        dict set restore $name 1
        incr found
      }
    }
    if {!$found} {
      lappend cone_ends $endpoint
    }
  }
  if {[llength $cone_ends]} {
    set cone {}
    foreach cell [all_fanin -to $cone_ends -flat -only_cells] {
      if {[data_cell $cell]} {
        lappend cone $cell
      }
    }
    set names [touching_cells $cone]
    # the end's own net, for a path with no data cell
    foreach endpoint $cone_ends {
      foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $endpoint]] {
        lappend names [get_full_name [cell_of_pin $other]]
      }
    }
    foreach name $names {
      if {[dict exists $slowed $name]} {
        dict set restore $name 1
      }
    }
  }
  return $restore
}

# Power recovery: data cells whose every path keeps more than floor ps of
# setup at slow go one flavour slower, all at once. Cells on a path that then
# falls under the floor, or that drive a pin over the slew target, are put
# back, until no path is left under it. Then slowed cells are put back where
# a stage end lies under its limit in limits, until none does. Hold only gains
# from a slower cell.
proc recover_power {floor slew_target limits} {
  set slowed {}
  foreach cell [get_cells -hierarchical *] {
    set slower [neighbour [master_of $cell] -1]
    if {$slower eq "" || ![data_cell $cell]} {
      continue
    }
    lassign [cell_slacks $cell] setup hold
    if {$setup > $floor} {
      dict set slowed [get_full_name $cell] [list $cell [master_of $cell] $slower]
    }
  }
  dict for {name item} $slowed {
    lassign $item cell old slower
    swap $cell $slower
  }
  puts "swap: recovery [dict size $slowed] cells one flavour slower"
  for {set round 0} {$round < 16} {incr round} {
    set restore {}
    dict for {name item} $slowed {
      lassign [cell_slacks [lindex $item 0]] setup hold
      if {$setup < $floor} {
        dict set restore $name 1
      }
    }
    # a slower cell also slows the edges of the cells that it drives, so the
    # two drivers up from a pin over the target go back
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $slew_target} {
        continue
      }
      set driver [driver_of $pin]
      if {$driver eq ""} {
        continue
      }
      set drivers [list $driver]
      foreach input [get_pins -quiet -of_objects $driver -filter "direction == input"] {
        set upstream [driver_of $input]
        if {$upstream ne ""} {
          lappend drivers $upstream
        }
      }
      foreach cell $drivers {
        if {[dict exists $slowed [get_full_name $cell]]} {
          dict set restore [get_full_name $cell] 1
        }
      }
    }
    if {![dict size $restore]} {
      set misses [stage_misses $::filter_ends $limits]
      if {[llength $misses]} {
        set restore [stage_restore $misses $slowed]
      }
    }
    if {![dict size $restore]} {
      break
    }
    dict for {name flag} $restore {
      lassign [dict get $slowed $name] cell old slower
      swap $cell $old
      dict unset slowed $name
    }
    puts "swap: recovery round $round, [dict size $restore] cells put back"
  }

  # Every slowed cell goes back if a stage is still under its limit when the
  # rounds run out, which leaves the stages exactly as before the recovery.
  if {[dict size $slowed] && [llength [stage_misses $::filter_ends $limits]]} {
    dict for {name item} $slowed {
      lassign $item cell old slower
      swap $cell $old
    }
    puts "swap: recovery round $round, [dict size $slowed] cells put back"
    set slowed {}
  }
  puts "swap: recovery kept [dict size $slowed] cells slower"
}

# leakage of the whole block, macros included, at the session's corners
proc report_leakage {label} {
  set parts {}
  foreach corner {slow fast} {
    array set keys [list -corner $corner]
    set power [sta::design_power [sta::parse_scene keys]]
    lappend parts "$corner [format %.3f [expr {[lindex $power 2] * 1e3}]] mW"
  }
  puts "swap: $label leakage [join $parts {, }]"
}

# The synchronized resets reach every stage as one buffered tree and belong
# to none, as in the spread check.
set filter_starts {}
foreach pin [all_registers -clock_pins] {
  if {![reset_output [plain_name [get_full_name [$pin instance]]]]} {
    lappend filter_starts $pin
  }
}
set filter_ends [stage_ends]
set all_filter_ends {}
dict for {stage pins} $filter_ends {
  lappend all_filter_ends {*}$pins
}

# A path's pins start at the clock port, so the launching branch of the tree
# is kept out of the setup and hold swaps: in a trial on r10's layout the
# stage pass moved the port registers' mean clock arrival by 11.7 ps.
set clock_tree [clock_cells]
puts "swap: [dict size $clock_tree] clock-tree cells"

report_state before
report_stages before $filter_ends
report_leakage before
for {set pass 0} {$pass < 8} {incr pass} {
  if {[mend_port_skew $port_skew_target] <= $port_skew_target} {
    break
  }
}
mend_slew $slew_target
report_state "after port skew and slew"
mend_setup $setup_margin $hold_margin
mend_hold $hold_margin $setup_margin
set mended [report_stages "after setup and hold" $filter_ends]

# The raise floor follows the top of the stage table as the recovery leaves
# it, so that the window ends within the spread limit. A probe recovery finds
# that top and is undone. A probe at a lower threshold than the recovery's
# own could read the top too low, so the probe runs again at the threshold
# that it gave until the threshold no longer rises.
proc flavour_masters {} {
  set masters {}
  foreach cell [get_cells -hierarchical *] {
    if {[flavor_of [master_of $cell]] ne ""} {
      dict set masters [get_full_name $cell] [list $cell [master_of $cell]]
    }
  }
  return $masters
}

proc restore_masters {masters} {
  set count 0
  dict for {name item} $masters {
    lassign $item cell master
    if {[master_of $cell] ne $master} {
      swap $cell $master
      incr count
    }
  }
  return $count
}

proc recovery_limits {table floor} {
  set limits {}
  dict for {stage slack} $table {
    dict set limits $stage [expr {min($slack, $floor) - 0.1}]
  }
  return $limits
}

set spread_limit $::env(SWAP_SPREAD_LIMIT)
set spread_margin $::env(SWAP_SPREAD_MARGIN)
set recovery_gap $::env(SWAP_RECOVERY_GAP)
set recovery_floor $::env(SWAP_RECOVERY_FLOOR)
set saved [flavour_masters]
set saved_swaps $swaps
for {set probe 1} {$probe <= 3} {incr probe} {
  set limits [recovery_limits $mended $recovery_floor]
  recover_power $recovery_floor $slew_target $limits
  recover_power $recovery_floor $slew_target $limits
  set probed [report_stages "probe $probe at [ps $recovery_floor]" $filter_ends]
  puts "swap: probe $probe put back [restore_masters $saved] cells"
  set top [tcl::mathfunc::max {*}[dict values $probed]]
  set stage_floor [expr {$top - $spread_limit + $spread_margin}]
  set next [expr {$stage_floor + $recovery_gap}]
  puts "swap: probe $probe top [ps $top] ps, raise floor [ps $stage_floor] ps, recovery threshold [ps $next] ps"
  if {$next <= $recovery_floor + 0.5} {
    break
  }
  set recovery_floor $next
}
set swaps $saved_swaps
set recovery_floor [expr {$stage_floor + $recovery_gap}]
set channel [open $::env(RESULTS_DIR)/5_2_swap_floor.txt w]
puts $channel [format %.1f $stage_floor]
close $channel

mend_setup $stage_floor $hold_margin $all_filter_ends stage
set raised [report_stages "after raise" $filter_ends]
report_leakage "after raise"

# The recovery never takes a stage under its slack after the raise, or under
# the recovery floor where the stage lay above it. The tolerance is the
# table's own 0.1 ps resolution, so smaller shifts put no cell back.
set stage_limits [recovery_limits $raised $recovery_floor]
recover_power $recovery_floor $slew_target $stage_limits
report_stages "after recovery" $filter_ends
recover_power $recovery_floor $slew_target $stage_limits
set recovered [report_stages after $filter_ends]
puts "swap: recovery least stage slack [ps [least_stage $raised]] ps before, [ps [least_stage $recovered]] ps after"
report_leakage "after recovery"
# In run r11 the recovery left 38 pins of the reset tree at 304 to 311 ps,
# and the ECO's buffers on them broke the slew limit at 115 pins.
mend_slew $slew_target
report_state after
mend_port_skew $port_skew_target 0
puts "swap: [sta::max_slew_violation_count] pins over their slew limit"
puts "swap: $swaps threshold swaps"

orfs_write_db $::env(RESULTS_DIR)/5_2_swap.odb
