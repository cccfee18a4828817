# Misses that a threshold swap cannot mend, mended by new buffers whose nets
# alone are routed again. A pin still over its slew limit gets a buffer
# halfway along its net: in run r08s a BUFx16f in SLVT still brought 324.9 ps
# to wire7996/A over 103 um, against 320 ps. A hold miss gets a delay cell
# beside its endpoint, so that the new net is only a few um long and its
# timing without parasitics holds.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A second pass starts from the first pass's routed result and its own
# extraction (ECO_INPUT, ECO_SPEF).
set eco_input $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_eco_in.odb"}]
set eco_spef $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_2_swap.spef"}]
read_db $eco_input
source $::env(LAYER_PARASITICS_FILE)

# the swaps kept every wire, so the swap stage's extraction still holds
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
# the routed stages take the inputs' hold at the sign-off budget
set ::env(IFS_INPUT_HOLD_MARGIN) 0
source [file join [file dirname [info script]] reload_sdc.tcl]

set limit [expr {$::env(SWAP_SLEW_FRACTION) * $::env(SWAP_SLEW_LIMIT)}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Only a pin alone on its net gets a buffer. In run r11 one buffer for each
# of 38 loads of a reset net left that net as loaded as before and longer,
# and 115 pins broke the 320 ps limit. A net of several loads is split
# instead (below).
set over {}
set crowded {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $limit} {
    set net [get_nets -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    puts "eco: [get_full_name $pin] at [format %.1f $slew] ps, one of [llength $loads] loads"
    if {[llength $loads] > 1} {
      dict set crowded [get_full_name $net] [sta::sta_to_db_net $net]
    } else {
      lappend over $pin
    }
  }
}
set hold_margin $::env(SWAP_HOLD_MARGIN)
set setup_margin $::env(ECO_HOLD_SETUP_MARGIN)

# stage floor of the swap stage's raise, in ps
set floor_file $::env(RESULTS_DIR)/5_2_swap_floor.txt
if {![file readable $floor_file]} {
  error "eco: stage floor $floor_file not found"
}
set channel [open $floor_file]
set stage_floor [string trim [read $channel]]
close $channel
if {![regexp {^-?[0-9]+(\.[0-9]+)?$} $stage_floor]} {
  error "eco: stage floor '$stage_floor' in $floor_file is not a number"
}
set short {}
foreach corner [expr {$::env(ECO_HOLD) ? {fast slow} : {}}] {
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $end endpoint]
    if {[get_property $pin direction] eq "input" && [get_cells -quiet -of_objects $pin] ne ""} {
      dict set short [get_full_name $pin] $pin
    }
  }
}
puts "eco: [llength $over] pins over [format %.1f $limit] ps, [dict size $crowded] nets of several loads over it, [dict size $short] hold endpoints under [format %.1f $hold_margin] ps"
if {![llength $over] && ![dict size $crowded] && ![dict size $short]} {
  file copy -force $eco_input $::env(RESULTS_DIR)/5_2_eco.odb
  exit
}

source [file join [file dirname [info script]] stage_table.tcl]
set filter_starts [filter_stage_starts]
set filter_ends [filter_stage_ends]
set stage_of {}
dict for {stage pins} $filter_ends {
  foreach pin $pins {
    dict set stage_of [get_full_name $pin] $stage
  }
}
puts "eco: stage floor [format %.1f $stage_floor] ps"
set stages_before [print_stage_table "eco: before" $filter_starts $filter_ends]

# every placed cell stays where it is while the new buffers are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# insert_buffer names a new cell inside its load's module, so the new cells
# are kept as they are made, not found by name
set count 0
set touched {}
set new_cells {}
foreach pin $over {
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set load [sta::sta_to_db_pin $pin]
  set source [sta::sta_to_db_pin $driver]
  lassign [$load getAvgXY] found x1 y1
  lassign [$source getAvgXY] found x0 y0
  set name wirefix_[incr count]
  insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins [list $pin] \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  lappend new_cells [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  # the load now hangs on the new buffer's net, the driver on the old one
  foreach iterm [list $load $source] {
    set wired [$iterm getNet]
    dict set touched [$wired getName] $wired
  }
}

# hold: the smallest delay cell that brings the endpoint to the margin while
# setup through it keeps ECO_HOLD_SETUP_MARGIN; none where even the smallest
# breaks setup. The net that loses the endpoint also loses its parasitics in
# this session, so its wire delay is left out of the setup figure. On a
# filter-stage endpoint the cell must also leave the stage's register path at
# SS at the floor, or at the stage's own worst before the ECO where that lay
# under the floor.
set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set added 0
set refused 0
set queue [dict keys $short]
while {[llength $queue]} {
  set label [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set pin [dict get $short $label]
  set load [sta::sta_to_db_pin $pin]
  set before [get_property $pin slack_min]
  set old_net [$load getNet]
  set others [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  lassign [$load getAvgXY] found x y
  set name holdfix_[incr count]
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  set new_net [$load getNet]
  set buffer ""
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set stage ""
  if {[dict exists $stage_of $label]} {
    set stage [dict get $stage_of $label]
    set stage_limit [expr {min($stage_floor, [dict get $stages_before $stage])}]
  }
  set chosen ""
  set reason "setup too short for a delay cell"
  foreach master $delay_cells {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    if {[get_property $pin slack_max] < $setup_margin} {
      break
    }
    if {$stage ne ""} {
      set stage_setup [filter_stage_slack $filter_starts [list $pin]]
      if {$stage_setup ne "" && $stage_setup < $stage_limit} {
        set reason "stage $stage at [format %.1f $stage_setup] ps with $master, under [format %.1f $stage_limit] ps"
        puts "eco: $master at $label refused, $reason"
        break
      }
    }
    set chosen $master
    if {[get_property $pin slack_min] >= $hold_margin} {
      break
    }
  }
  if {$chosen eq ""} {
    # even the smallest cell breaks setup: the endpoint goes back on its net
    $load disconnect
    $load connect $old_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    incr refused
    puts "eco: hold at $label [format %.1f $before] ps left, $reason"
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */$chosen] 0]
  lappend new_cells $cell
  set note ""
  if {$stage ne ""} {
    set stage_setup [filter_stage_slack $filter_starts [list $pin]]
    if {$stage_setup ne ""} {
      set note ", stage $stage at [format %.1f $stage_setup] ps against [format %.1f $stage_limit] ps"
    }
  }
  puts "eco: hold at $label [format %.1f $before] -> [format %.1f [get_property $pin slack_min]] ps with $chosen$note"
  incr added
  dict set touched [$old_net getName] $old_net
  dict set touched [$new_net getName] $new_net

  # The endpoint's pin leaves its net for the delay cell's input, so the
  # other loads on that net come earlier. In run r14 the delay cell on
  # g_src_sram[0] wd_in[89] took 4.6 fF of SRAM pin off the net and left
  # g_src_sram[1] wd_in[89] at 2.1 ps at FF, against 8.5 ps before. The other
  # loads are timed again here, and each one under the margin gets a delay
  # cell too.
  if {[llength $others] < 2} {
    continue
  }
  foreach corner {fast slow} {
    foreach end [find_timing_paths -to $others -path_delay min -corner $corner -group_path_count [llength $others] \
        -endpoint_path_count 1 -slack_max $hold_margin] {
      set other [get_property $end endpoint]
      set other_label [get_full_name $other]
      if {![dict exists $short $other_label] && [get_cells -quiet -of_objects $other] ne ""} {
        puts "eco: hold at $other_label [format %.1f [get_property $end slack]] ps at $corner after the delay cell on $label"
        dict set short $other_label $other
        lappend queue $other_label
      }
    }
  }
}
puts "eco: $added delay cells, $refused hold endpoints left"
print_stage_table "eco: after delay cells" $filter_starts $filter_ends

# A crowded net whose driver is a buffer gets a copy of that buffer for the
# half of its loads along the longer side of their box, made after the timed
# repairs above. In run r11 a BUFx10 drove 154 loads over 16 by 18 um, and
# even a BUFx24 in its place left 310 ps at FF in the sign-off's parasitics.
# The copy is driven from the buffer's own output, so the gate above keeps
# its load: in run r14 a copy driven from the buffer's input left that gate
# at 23.24 fF against 23.04 fF at TT, and both buffer inputs at 369 ps at SS.
set split 0
dict for {label net} $crowded {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "eco: net $label left, its driver is not a buffer"
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $iterm $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set name splitfix_[incr count]
  set copy [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  [$copy findITerm A] connect $net
  [$copy findITerm Y] connect $copy_net
  set cx 0.0
  set cy 0.0
  foreach item [lrange $keyed $half end] {
    lassign $item key iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  set moved [expr {[llength $keyed] - $half}]
  $copy setLocation [expr {round($cx / $moved)}] [expr {round($cy / $moved)}]
  $copy setPlacementStatus PLACED
  lappend new_cells [get_cells $name]
  foreach wired [list $net $copy_net] {
    dict set touched [$wired getName] $wired
  }
  incr split
  puts "eco: net $label split, $moved of [llength $loads] loads on $name"
}

# In a trial on run r09's layout the router still found no access point for
# the SI pin of a register beside a new delay cell (DRT-1231), with that
# register's nets routed again, so each new cell keeps two sites free on
# either side.
if {[llength $new_cells]} {
  set_placement_padding -instances $new_cells -left 2 -right 2
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A new cell can take the access points of its neighbours' pins. In run r09
# the detailed route stopped on DRT-1231 at an SI pin beside a new delay
# cell, on a net that the ECO had not touched, so the nets of every cell
# that abuts a new one are routed again too.
set new_boxes {}
foreach cell $new_cells {
  lappend new_boxes [[sta::sta_to_db_inst $cell] getBBox]
}
set reach [expr {round(1.0 * $dbu)}]
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach new $new_boxes {
    if {[$box xMax] >= [$new xMin] - $reach && [$box xMin] <= [$new xMax] + $reach
        && [$box yMax] > [$new yMin] && [$box yMin] < [$new yMax]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
      incr neighbours
      break
    }
  }
}
puts "eco: [llength $new_boxes] new cells, $neighbours cells beside them"

# nets whose pins the router found no access point for in an earlier attempt
if {[info exists ::env(ECO_BLOCKED_NETS)]} {
  foreach name $::env(ECO_BLOCKED_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: blocked net $name not found"
    }
    dict set touched $name $net
    puts "eco: $name routed again after DRT-1231 in an earlier attempt"
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
if {[info exists ::env(ECO_NO_ROUTE)]} {
  puts "eco: trial without routing"
  exit
}

global_route -end_incremental

# A pin left without an access point stops the router (DRT-1231). Its net is
# written out and the stage fails, and the Makefile runs the ECO again from
# the swapped database with that net's wire removed before global routing,
# so that it gets new guides. In run r14 a retry in the same session, with
# only the wire removed, ended at 459 violations.
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]} {
  set log [open $::env(LOG_DIR)/eco.log]
  set text "$message\n[read $log]"
  close $log
  set nets {}
  foreach line [split $text "\n"] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {\S+/\S+} $line] {
      set word [string trim $word ".,:()'"]
      set inst [$block findInst [string map {\\ {}} [file dirname $word]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [file dirname $word]]
      }
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [file tail $word]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  if {![dict size $nets]} {
    error "eco: detailed route failed: $message"
  }
  set blocked [open $::env(RESULTS_DIR)/eco_blocked_nets.txt a]
  puts $blocked [dict keys $nets]
  close $blocked
  error "eco: DRT-1231 on [dict keys $nets], to be routed again from the start"
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "eco: detailed route left $violations violations"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb

# Hold on the routed result, from its own extraction as in eco_extract.tcl.
# The figures above time the rerouted nets with the swap stage's parasitics
# or with none. In run r14 they left 8.0 ps at FF where sign-off read 2.1 ps.
# The database is written first, because extraction drops the M2 patch
# shapes, and the SDC is read again so that the port budgets count from the
# routed clock arrivals.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco.spef
}
source [file join [file dirname [info script]] reload_sdc.tcl]
foreach corner {fast slow} {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  foreach end $ends {
    puts "eco: routed hold at [get_full_name [get_property $end endpoint]] [format %.1f [get_property $end slack]] ps at $corner"
  }
  set worst $hold_margin
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  puts "eco: routed, [llength $ends] hold endpoints under [format %.1f $hold_margin] ps at $corner, worst [format %.1f $worst] ps"
}
print_stage_table "eco: routed" $filter_starts $filter_ends
