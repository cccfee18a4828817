# Slew misses that a threshold swap cannot mend: a pin still over its limit
# after the swaps gets a buffer halfway along its net, and only the nets of
# those buffers are routed again. In run r08s a BUFx16f in SLVT still brought
# 324.9 ps to wire7996/A over 103 um, against 320 ps.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_wire_in.odb
source $::env(LAYER_PARASITICS_FILE)

# the swaps kept every wire, so the swap stage's extraction still holds
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_swap.spef
}
source [file join [file dirname [info script]] reload_sdc.tcl]

set limit [expr {$::env(SWAP_SLEW_FRACTION) * $::env(SWAP_SLEW_LIMIT)}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set over {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $limit} {
    lappend over $pin
    puts "wire: [get_full_name $pin] at [format %.1f $slew] ps"
  }
}
if {![llength $over]} {
  puts "wire: no pin over [format %.1f $limit] ps"
  file copy -force $::env(RESULTS_DIR)/5_2_wire_in.odb $::env(RESULTS_DIR)/5_2_wire.odb
  exit
}

# every placed cell stays where it is while the new buffers are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

set count 0
set touched {}
foreach pin $over {
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set load [sta::sta_to_db_pin $pin]
  set source [sta::sta_to_db_pin $driver]
  lassign [$load getAvgXY] found x1 y1
  lassign [$source getAvgXY] found x0 y0
  set name wirefix_[incr count]
  insert_buffer -buffer_cell $::env(WIRE_BUFFER) -load_pins [list $pin] \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  # the load now hangs on the new buffer's net, the driver on the old one
  foreach iterm [list $load $source] {
    set wired [$iterm getNet]
    dict set touched [$wired getName] $wired
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "wire: $count buffers, [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_wire_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
if {![design_is_routed]} {
  error "wire: the design has unrouted nets"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_wire.odb
