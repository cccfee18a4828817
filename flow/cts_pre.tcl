# The platform estimates clock wires at M1-like resistance. The tree runs on
# M5 and above, so its estimates take M5.
set_wire_rc -clock -layer M5

# Each SRAM and register file has a gate of its own that drives only its clock
# pin. Placed beside its enable logic, such a gate lay far from the macro, and
# its output slew reached 250 ps at SS against the 60 ps limit. Each one is
# moved beside the pin it drives, out of the halo, before the tree is built.
# There the RTL's ICGx2 still gave 161 ps at SS into an SRAM's 25 fF clock pin
# (run r07), so a gate that drives an SRAM, or a register file's two 25 fF
# clock pins, becomes an ICGx8DC, the strongest gate of the library with the
# same pins and function (30 ps at TT on the r07 layout, against 105). Until
# run r12 the register files' gates stayed where placement left them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  # every load of the gate a clock pin of one macro: an SRAM's clk, or a
  # register file's rclk and wclk (two 25 fF pins side by side, which the
  # tree builder reached through three buffers in run r11)
  set clock_pin ""
  set macro ""
  set other 0
  foreach iterm [$net getITerms] {
    if {$iterm eq [$inst findITerm GCLK]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock] && ($macro eq "" || [$iterm getInst] eq $macro)} {
      set clock_pin $iterm
      set macro [$iterm getInst]
    } else {
      incr other
    }
  }
  if {$clock_pin eq "" || $other} {
    continue
  }
  if {[[$macro getMaster] getName] in {fakeram_256x128 fakeregfile_128x64}} {
    $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
    incr resized
  }
  lassign [$clock_pin getAvgXY] found x y
  set box [[$clock_pin getInst] getBBox]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $offset - [[$inst getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "cts_pre: $moved macro clock gates moved beside their pins, $resized of them resized to ICGx8DC"

# The register files' read data gets a buffer for each engine that it loads
# (flow/rdata_buffer.tcl), before the tree so that the final legalization
# places them. RDATA_BUFFER_CELL empty leaves the nets as placement made them.
if {[info exists ::env(RDATA_BUFFER_CELL)] && $::env(RDATA_BUFFER_CELL) ne ""} {
  source [file join [file dirname [info script]] rdata_buffer.tcl]
  rdata_buffer $::env(RDATA_BUFFER_CELL) 2
}

# The root buffer stands beside the clk pin, so that the port drives a short
# wire and the buffer drives the trunk down to the tree.
estimate_parasitics -placement
set clk_pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {double([$clk_pin_box xMin] + [$clk_pin_box xMax]) / 2 / $dbu}]
set root_y [expr {double([$clk_pin_box yMin]) / $dbu - 3.0}]
insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $root_x $root_y] \
  -buffer_name clk_root -net_name clk_trunk

# The tree of clk is built here by level (cell, most pins, span in um), and
# the tree builder makes only the tree of ring_clk (CTS_ARGS).
source [file join [file dirname [info script]] clock_tree.tcl]
clock_tree [list BUFx12_ASAP7_75t_SL $::env(CLOCK_LEAF_PINS) $::env(CLOCK_LEAF_SPAN)] \
  [list BUFx16f_ASAP7_75t_SL $::env(CLOCK_MID_PINS) $::env(CLOCK_MID_SPAN)] \
  [list BUFx24_ASAP7_75t_SL $::env(CLOCK_DRIVER_PINS) $::env(CLOCK_DRIVER_SPAN)] \
  [list BUFx24_ASAP7_75t_SL $::env(CLOCK_TRUNK_PINS) $::env(CLOCK_TRUNK_SPAN)] \
  $::env(CLOCK_TRUNK_UPPER_PINS) $::env(CLOCK_TRUNK_REACH) ICGx8DC_ASAP7_75t_SL $::env(CLOCK_REGION_SPAN)
detailed_placement
