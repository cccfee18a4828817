# Core sized so that the synthesized cells, the macros and the channels between
# the SRAM pairs fill FLOORPLAN_UTILIZATION percent of it. The die keeps
# FLOORPLAN_ASPECT and a margin of FLOORPLAN_MARGIN on every side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq "fakeram_256x128"} {
    set sram_height [expr {double([$master getHeight]) / $dbu}]
  }
}

# three pairs of SRAMs, each pair facing one channel
set channel_area [expr {3 * $::env(SRAM_CHANNEL) * $sram_height}]
set used_area [expr {$cell_area + $macro_area + $channel_area}]
set core_area [expr {$used_area * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]

# (aspect * h - 2 m) (h - 2 m) = core area, for the die height h
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# rows are 0.27 um tall and sites 0.054 um wide
set row 0.27
set site 0.054
set die_height [expr {round($die_height / $row) * $row}]
set die_width [expr {round($aspect * $die_height / $site) * $site}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, channels %.1f um2" \
  $cell_area $macro_area $channel_area]
puts [format "floorplan: die %.3f x %.3f um, core area %.1f um2" $die_width $die_height $core_area]
