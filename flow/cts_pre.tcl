# The platform estimates clock wires at M1-like resistance. The tree runs on
# M5 and above, so its estimates take M5.
set_wire_rc -clock -layer M5

# Each SRAM and register file has a gate of its own that drives only its clock
# pin. Placed beside its enable logic, such a gate lay far from the macro, and
# its output slew reached 250 ps at SS against the 60 ps limit. Each one is
# moved beside the pin it drives, out of the halo, before the tree is built.
# There the RTL's ICGx2 still gave 161 ps at SS into an SRAM's 25 fF clock pin
# (run r07), so a gate that drives an SRAM becomes an ICGx8DC, the strongest
# gate of the library with the same pins and function (30 ps at TT on the r07
# layout, against 105).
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
  if {$net eq "NULL" || [$net getITermCount] != 2} {
    continue
  }
  set clock_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq ""} {
    continue
  }
  if {[[[$clock_pin getInst] getMaster] getName] eq "fakeram_256x128"} {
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
detailed_placement
