# Checks for make ci-place. CHECK_MODE names the constraint mode (flow, func
# or shift) read on the placed database; the flow mode also holds the macros
# and the supply pins to their rules and writes the DEF for check_floorplan.py.
# The grid mode checks the connectivity of the power grid and the macros on
# the grid stage's database; the cells are not on their rails until legalized.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set check_mode $::env(CHECK_MODE)
set failures {}

if {$check_mode eq "grid"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
      lappend failures "check_power_grid $net: $message"
    }
  }
  foreach failure $failures {
    puts "ci: FAIL $failure"
  }
  if {[llength $failures]} {
    exit 1
  }
  puts "ci: power grid connected"
  exit 0
}

puts "ci: constraints begin"
if {$check_mode ne "flow"} {
  set ::SIGNOFF_MODE $check_mode
}
read_sdc $::env(FLOW_SDC_FILE)
puts "ci: constraints end"

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift mode it would leave every register behind a gate untimed. The
# sign-off tool times them; here the gates' test enable is freed instead.
if {$check_mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
}

if {![check_setup -verbose]} {
  lappend failures "check_setup found unconstrained or unclocked items in mode $check_mode"
}

if {$check_mode eq "flow"} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name $box]
    if {![$inst isFixed]} {
      lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name leaves the core"
    }
    # every macro keeps its pins on a vertical edge, and the SRAMs are
    # flipped so that their read-data pins face the core
    set allowed {R0 MY MX R180}
    if {[$master getName] eq "fakeram_256x128"} {
      set allowed {R180 MX}
    }
    if {[$inst getOrient] ni $allowed} {
      lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {[$inst getHalo] eq "NULL"} {
      lappend failures "macro $name has no keep-out"
    }
  }
  foreach first $macros {
    foreach second $macros {
      lassign $first name_a box_a
      lassign $second name_b box_b
      if {[string compare $name_a $name_b] < 0 && [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] \
          && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        lappend failures "macros $name_a and $name_b overlap"
      }
    }
  }

  # every supply pin on its net
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  write_def $::env(CHECK_DEF)
}

foreach failure $failures {
  puts "ci: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ci: mode $check_mode passed"
