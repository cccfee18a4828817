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
  -pin_names [port_names {clk rst_n ring_* scan_*}]
