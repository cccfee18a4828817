# Hierarchical synthesis keeps cells whose outputs drive nothing: the lanes'
# kept prefix nets on buffers and gates that the mapper does not read back,
# and registers on ports that the parent leaves open. They are removed in
# rounds until none is left.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]

# clock network (as database nets) and registers
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets $net 1
}
if {![dict size $clock_nets]} {
  utl::error FLW 921 "sweep: no clock nets found"
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}

proc loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
      return 1
    }
  }
  return 0
}

# 1 when every signal output of the cell drives nothing
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [loaded $net]} {
      return 0
    }
  }
  if {!$outputs} {
    utl::error FLW 922 "sweep: [$inst getName] ([[$inst getMaster] getName]) has no signal output"
  }
  return 1
}

proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::clock_nets $net]} {
      return 1
    }
  }
  return 0
}

proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match TIE* $name] || [$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    return tie
  }
  if {[$inst isPhysicalOnly] || [$master getType] ne "CORE"} {
    return physical
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  if {[dict exists $::registers $inst]} {
    return register
  }
  if {[on_clock $inst]} {
    return clock
  }
  if {[string match BUF* $name] || [string match INV* $name]} {
    return buffer
  }
  return gate
}

proc module_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set last [string last / $name]
  return [expr {$last < 0 ? "ifs" : [string range $name 0 [expr {$last - 1}]]}]
}

# a register is swept only when its clock is its one pin on the clock network
proc check_register {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::clock_nets $net] && [[$iterm getMTerm] getSigType] ne "CLOCK"
        && [[$iterm getMTerm] getName] ne "CLK"} {
      utl::error FLW 923 "sweep: register [$inst getName] has [[$iterm getMTerm] getName] on the clock network"
    }
  }
}

set swept [dict create]
set kept [dict create]
set round 0
while {1} {
  set found {}
  foreach inst [$block getInsts] {
    if {![unloaded $inst]} {
      continue
    }
    set type [kind $inst]
    switch $type {
      macro - physical - clock_gate - tie - clock {
        dict set kept $type [$inst getName] 1
        continue
      }
    }
    if {[get_lib_cells -quiet [[$inst getMaster] getName]] eq ""} {
      utl::error FLW 924 "sweep: [$inst getName] ([[$inst getMaster] getName]) has no Liberty cell"
    }
    if {[$inst isDoNotTouch]} {
      utl::error FLW 925 "sweep: [$inst getName] drives nothing but is dont_touch"
    }
    if {$type eq "register"} {
      check_register $inst
    }
    lappend found [list $inst $type]
  }
  if {![llength $found]} {
    break
  }
  incr round
  if {$round > 50} {
    utl::error FLW 926 "sweep: still removing cells after 50 rounds"
  }

  # nets by name: a net's handle spells its address, so sorting handles
  # would destroy the nets in an order that follows the heap, and the
  # database would reuse their numbers in another order in every run
  set nets [dict create]
  foreach item $found {
    lassign $item inst type
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    dict incr swept [list [module_of $inst] $type]
    odb::dbInst_destroy $inst
  }

  # nets the sweep left without pins, and no net left without a driver
  set removed_nets 0
  foreach name [lsort [dict keys $nets]] {
    set net [dict get $nets $name]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      incr removed_nets
      continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        incr drivers
      }
    }
    if {!$drivers && [loaded $net]} {
      utl::error FLW 927 "sweep: net [$net getName] lost its driver"
    }
  }
  puts "sweep: round $round, [llength $found] cells and $removed_nets nets removed"
}

# count by module
set modules [lsort -unique [lmap key [dict keys $swept] {lindex $key 0}]]
set total 0
foreach module $modules {
  set counts {}
  foreach type {register buffer gate} {
    set count [expr {[dict exists $swept [list $module $type]] ? [dict get $swept [list $module $type]] : 0}]
    lappend counts "$count [expr {$type eq "buffer" ? "buffers or inverters" : "${type}s"}]"
    incr total $count
  }
  puts "sweep: $module: [join $counts {, }]"
}
dict for {type names} $kept {
  puts "sweep: kept [dict size $names] $type cells that drive nothing"
}
puts "sweep: $total cells removed in $round rounds"

write_db $::env(RESULTS_DIR)/1_synth.odb
