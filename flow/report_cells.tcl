# Cell counts and area of a database: every standard cell, and logic cells
# without buffers, ties and physical cells.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set counts [dict create total 0 buffer 0 tie 0 physical 0 flop 0 gate 0 slvt 0 macro 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts total
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  switch -glob $name {
    BUF* - HB* { dict incr counts buffer }
    TIE* { dict incr counts tie }
    TAPCELL* - FILLER* - DECAP* {
      dict incr counts physical
      dict incr counts total -1
    }
    DFF* - SDF* { dict incr counts flop }
    ICG* { dict incr counts gate }
  }
}
set logic [expr {[dict get $counts total] - [dict get $counts buffer] - [dict get $counts tie]}]
puts [format "cells: %d total, %d logic (no buffers or ties), %d buffers, %d ties, %d flops,\
  %d clock gates, %d macros, %d physical" [dict get $counts total] $logic \
  [dict get $counts buffer] [dict get $counts tie] [dict get $counts flop] \
  [dict get $counts gate] [dict get $counts macro] [dict get $counts physical]]
puts [format "cells: %.1f um2 of standard cells, SLVT %.1f%%" $area \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
