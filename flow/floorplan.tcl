# Macro placement. The 256x128 SRAMs stand in a row along the south edge from
# the west corner, in pairs whose pin edges face a shared channel: window 0
# banks, window 1 banks, source buffers. Their M4 pins cannot be reached turned
# by 90 degrees, so each is only mirrored. Every SRAM is flipped top to bottom
# (R180 with its pins east, MX with its pins west), which puts the read-data
# pins at the top of the channel, next to the logic above the row. In run r14
# they stood at the south end of the channels (R0 and MY), and global
# placement put the reference read about 150 um from them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_top [$core yMax]
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

set srams {}
set buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend srams [$inst getName] }
    fakeregfile_128x64 { lappend buffers [$inst getName] }
  }
}
set windows [lsort -dictionary [lsearch -all -inline $srams *ref*]]
set sources [lsort -dictionary [lsearch -all -inline $srams *src*]]
set buffers [lsort -dictionary $buffers]
if {[llength $windows] != 4 || [llength $sources] != 2 || [llength $buffers] ni {3 6}} {
  utl::error FLW 901 "floorplan: expected 4 window, 2 source and 3 transpose macros,\
    found $windows / $sources / $buffers"
}

# SRAM row
set x $core_left
foreach {west east} [concat $windows $sources] {
  set master [[$block findInst $west] getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  place_macro -macro_name $west -orientation R180 \
    -location [list [expr {double($x) / $dbu}] [expr {double($core_bottom) / $dbu}]]
  set channel_left [[[$block findInst $west] getBBox] xMax]
  place_macro -macro_name $east -orientation MX \
    -location [list [expr {double($channel_left + $channel) / $dbu}] [expr {double($core_bottom) / $dbu}]]
  set channel_right [[[$block findInst $east] getBBox] xMin]
  set row_top [[[$block findInst $east] getBBox] yMax]

  # logic stays out of the channel, repair buffers may still go in
  set blockage [odb::dbBlockage_create $block $channel_left $core_bottom $channel_right $row_top]
  $blockage setSoft

  set x [[[$block findInst $east] getBBox] xMax]
}

# Transpose buffers in the band above the row, pins facing east towards their
# engine group. The quarter of the core above the window SRAMs holds the
# reference read and the lanes, so the buffer of kernel k stands at k + 1
# quarters of the core width and its engines take the quarter east of it.
# With two strips a pass a kernel has two buffers, placed back to back with
# the first facing west.
set band_bottom [expr {$row_top + 2 * $halo}]
set kernels {}
foreach name $buffers {
  if {![regexp {g_kernel\\?\[(\d+)} $name -> kernel]} {
    set kernel [dict size $kernels]
  }
  dict lappend kernels $kernel $name
}
set slot 0
dict for {kernel names} $kernels {
  set left [expr {$core_left + ($slot + 1) * $core_width / 4}]
  set orientations [expr {[llength $names] == 1 ? {MY} : {R0 MY}}]
  foreach name $names orientation $orientations {
    set master [[$block findInst $name] getMaster]
    set bottom [expr {($band_bottom + $core_top - [$master getHeight]) / 2}]
    place_macro -macro_name $name -orientation $orientation \
      -location [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
    set left [expr {[[[$block findInst $name] getBBox] xMax] + 2 * $halo}]
  }
  incr slot
}

# keep-outs
foreach name [concat $srams $buffers] {
  set inst [$block findInst $name]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
