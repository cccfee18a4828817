# Reads an integration SDC on the final netlist and fails on a port without
# a budget, an input with a driving cell, or anything else check_setup finds.
# Warnings while the SDC is read are judged from the log by views.mk.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design ifs
set mode $::env(CHECK_MODE)

puts "sdc: constraints begin"
read_sdc $::env(CHECK_SDC)
puts "sdc: constraints end"
set failures {}

# ideal drive
set driven {}
foreach port [get_ports [all_inputs]] {
  if {[get_property $port slew_max_rise] != 0 || [get_property $port slew_max_fall] != 0} {
    lappend driven [get_full_name $port]
  }
}
if {[llength $driven]} {
  lappend failures "[llength $driven] inputs have a transition, so a driving cell or slew is set: [lrange $driven 0 3]"
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift mode it would leave every register behind a gate unclocked. The
# gates' test enable is freed here, as in the flow's own constraint check.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
}

if {![check_setup -verbose]} {
  lappend failures "check_setup found unconstrained ports, endpoints or unclocked registers"
}

# port paths through the SRAM and register-file models, whose timing is typical only
set macro_inputs {}
set macro_outputs {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend macro_inputs $pin
    } else {
      lappend macro_outputs $pin
    }
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_property $clock sources]
}
set data_inputs [get_ports [all_inputs]]
foreach port $clock_ports {
  set data_inputs [lsearch -all -inline -not -exact $data_inputs $port]
}

# a search that finds no macro path at all is broken, not clean
foreach {label options} [list into [list -to $macro_inputs] from [list -through $macro_outputs]] {
  if {![llength [find_timing_paths {*}$options -unconstrained -group_path_count 1]]} {
    lappend failures "no path $label a macro was found, so the port search cannot be trusted"
  }
}
set into_macros {}
foreach path [find_timing_paths -from $data_inputs -to $macro_inputs -unconstrained \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend into_macros [get_full_name [get_property $path startpoint]]
}
set from_macros {}
foreach path [find_timing_paths -through $macro_outputs -to [all_outputs] -unconstrained \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend from_macros [get_full_name [get_property $path endpoint]]
}
set into_macros [lsort -unique $into_macros]
set from_macros [lsort -unique $from_macros]
puts "sdc: $mode [llength $macro_inputs] macro data inputs, [llength $macro_outputs] macro outputs"
puts "sdc: $mode inputs with a path into a macro: [llength $into_macros] [lrange $into_macros 0 7]"
puts "sdc: $mode outputs with a path from a macro: [llength $from_macros] [lrange $from_macros 0 7]"

foreach clock [all_clocks] {
  puts [format "sdc: %s clock %s period %.1f ps" $mode [get_name $clock] [get_property $clock period]]
}
puts "sdc: $mode [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
foreach failure $failures {
  puts "sdc: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "sdc: $mode mode passed"
