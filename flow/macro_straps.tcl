# Check after the power grid: the number of M5 straps of each supply that
# cross every macro's M4 supply pins. A strap counts where its whole width
# lies inside the x span of the macro's M4 pins of that supply and it runs
# over all of them. Fails (FLW 951) where a macro has fewer than
# IFS_MACRO_STRAPS of either supply; run r16's kernel 0 register file had
# one of each, and the supply drop's worst point sat on them.
# Reads MACRO_STRAPS_DB (default: the flow's 2_4_floorplan_pdn.odb).
if {[info exists ::env(MACRO_STRAPS_DB)]} {
  read_db $::env(MACRO_STRAPS_DB)
} else {
  read_db $::env(RESULTS_DIR)/2_4_floorplan_pdn.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set need $::env(IFS_MACRO_STRAPS)

# M5 strap boxes of a supply net
proc ms_straps {net_name} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 952 "macro_straps: no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set straps [dict create VDD [ms_straps VDD] VSS [ms_straps VSS]]
set macros 0
set short 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set mirror 0; set flip 0 }
    MX { set mirror 0; set flip 1 }
    MY { set mirror 1; set flip 0 }
    R180 { set mirror 1; set flip 1 }
    default { utl::error FLW 956 "macro_straps: [$inst getName] is turned ([$inst getOrient])" }
  }
  set counts {}
  foreach supply {VDD VSS} {
    set mterm [[$inst getMaster] findMTerm $supply]
    if {$mterm eq "NULL"} {
      utl::error FLW 953 "macro_straps: [$inst getName] has no $supply pin"
    }
    set lo ""
    set hi ""
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M4"} {
          continue
        }
        # x in the placed macro: mirrored about its centre by MY and R180
        if {$mirror} {
          set x0 [expr {[$box xMax] - [$geometry xMax]}]
          set x1 [expr {[$box xMax] - [$geometry xMin]}]
        } else {
          set x0 [expr {[$box xMin] + [$geometry xMin]}]
          set x1 [expr {[$box xMin] + [$geometry xMax]}]
        }
        # and y, mirrored by MX and R180
        if {$flip} {
          set y0 [expr {[$box yMax] - [$geometry yMax]}]
          set y1 [expr {[$box yMax] - [$geometry yMin]}]
        } else {
          set y0 [expr {[$box yMin] + [$geometry yMin]}]
          set y1 [expr {[$box yMin] + [$geometry yMax]}]
        }
        if {$lo eq ""} {
          lassign [list $x0 $x1 $y0 $y1] lo hi bottom top
        }
        set lo [expr {min($lo, $x0)}]
        set hi [expr {max($hi, $x1)}]
        set bottom [expr {min($bottom, $y0)}]
        set top [expr {max($top, $y1)}]
      }
    }
    if {$lo eq ""} {
      utl::error FLW 954 "macro_straps: [$inst getName] has no M4 $supply pin"
    }
    set count 0
    foreach strap [dict get $straps $supply] {
      lassign $strap x0 y0 x1 y1
      if {$x0 >= $lo && $x1 <= $hi && $y0 <= $bottom && $y1 >= $top} {
        incr count
      }
    }
    lappend counts $count
    if {$count < $need} {
      incr short
    }
  }
  puts [format "macro_straps: %s at x %.3f: %d VDD and %d VSS M5 straps over its M4 supply pins" \
    [$inst getName] [expr {double([$box xMin]) / $dbu}] {*}$counts]
}
if {$macros == 0} {
  utl::error FLW 955 "macro_straps: no macros found"
}
if {$short} {
  utl::error FLW 951 "macro_straps: $short supply pin sets of $macros macros under $need M5 straps"
}
puts "macro_straps: PASS, every one of $macros macros has at least $need M5 straps of each supply"
