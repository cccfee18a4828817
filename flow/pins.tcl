# Streams on the west edge above the SRAM row, results on the east edge,
# clocks, resets, ring and scan on the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
set west_bottom [expr {double($row_top) / $dbu + $::env(MACRO_HALO)}]
set west_top [expr {double([$die yMax]) / $dbu - $::env(MACRO_HALO)}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

set_io_pin_constraint -region "left:$west_bottom-$west_top" \
  -pin_names [port_names {job_* ref_fill_* src_fill_*}]
set_io_pin_constraint -region right:* -pin_names [port_names res_*]
set_io_pin_constraint -region top:* \
  -pin_names [port_names {rst_n ring_* scan_*}]

# The clock pin stands on the north edge above the centre of the clk sinks,
# where the root of the tree is built. Far from it, the port drove a long wire
# and the root pins broke the 60 ps clock-path limit at SS (run r09).
set sum_x 0.0
set sinks 0
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    set sum_x [expr {$sum_x + $x}]
    incr sinks
  }
}
if {$sinks == 0} {
  utl::error FLW 902 "pins: no clk sink found"
}
set clk_x [expr {$sum_x / $sinks / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $clk_x [expr {double([$die yMax]) / $dbu}]] \
  -pin_size {0.024 0.084} -force_to_die_boundary
puts [format "pins: clk at x %.3f um over %d sinks" $clk_x $sinks]
