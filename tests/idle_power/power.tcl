# typical libraries, every threshold flavour
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {L R SL} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set paths [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavor}VT_TT_nldm_*.lib*]]
    if {[llength $paths] == 0} {
      error "power: no TT library for $family ${flavor}VT"
    }
    read_liberty [lindex $paths end]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(POWER_ODB)

set ::SIGNOFF_MODE func
if {$::env(POWER_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
source $::env(POWER_SDC)

# without a SPEF the parasitics come from placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source [file dirname [info script]]/../../flow/layer_rc.tcl
  estimate_parasitics -placement
}

set scene [sta::cmd_scene]
set macros [get_cells -filter "ref_name =~ fake*"]
if {[llength $macros] == 0} {
  error "power: no SRAM or register-file instances found"
}

foreach {name vcd} $::env(POWER_WINDOWS) {
  read_vcd -scope $::env(POWER_SCOPE) $vcd

  # annotation counts by source
  set report $::env(POWER_WORK)/annotation_$name.txt
  report_activity_annotation > $report
  set handle [open $report]
  set annotated 0
  set unannotated 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*vcd\s+(\d+)\s*$} $line -> count]} {
      set annotated $count
    } elseif {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
      set unannotated $count
    }
  }
  close $handle

  report_power

  # design_power lists internal, switching, leakage and total for the design first
  set total [lindex [sta::design_power $scene] 3]
  set macro_power 0.0
  foreach macro $macros {
    set macro_power [expr {$macro_power + [lindex [sta::instance_power $macro $scene] 3]}]
  }
  puts [format "power: %s total %.6e W, macros %.6e W (%d), standard cells %.6e W, vcd pins %d, unannotated %d" \
    $name $total $macro_power [llength $macros] [expr {$total - $macro_power}] $annotated $unannotated]
}
