# Timing session for the checks in this folder. openroad passes a script no
# arguments, so the layout, parasitics and constraints come in CHECK_ODB,
# CHECK_SPEF and CHECK_SDC, and the corner and mode in CHECK_CORNER (SS, TT or
# FF) and CHECK_MODE (func or shift). CHECK_SPEF=estimate takes placement
# parasitics, for a layout that is not routed yet.
set project [file normalize [file join [file dirname [info script]] .. ..]]

proc check_input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc check_fail {tag message} {
  puts "$tag: ERROR $message"
  exit 1
}

proc check_file {tag path} {
  if {![file readable $path]} {
    check_fail $tag "cannot read $path"
  }
  return [file normalize $path]
}

source [file join [file dirname [info script]] stages.tcl]

proc open_session {tag {parasitics 1}} {
  set odb [check_file $tag [check_input CHECK_ODB $::project/build/flow/ifs/final.odb]]
  set sdc [check_file $tag [check_input CHECK_SDC $::project/flow/constraints/ifs.sdc]]
  set spef [check_input CHECK_SPEF $::project/build/flow/ifs/final.spef]
  if {$parasitics && $spef ne "estimate"} {
    set spef [check_file $tag $spef]
  }
  set corner [check_input CHECK_CORNER SS]
  set mode [check_input CHECK_MODE func]
  if {$corner ni {SS TT FF}} {
    check_fail $tag "corner $corner is not one of SS, TT, FF"
  }
  if {$mode ni {func shift}} {
    check_fail $tag "mode $mode is not one of func, shift"
  }

  # liberty of the corner in every threshold flavour, the releases that the
  # platform's lists name, and the macro views
  set platform [check_input PLATFORM_DIR [check_input FLOW_HOME /opt/orfs/flow]/platforms/asap7]
  set ::env(PLATFORM_DIR) $platform
  set libraries {}
  foreach flavor {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libraries [check_file $tag \
        $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$release]
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64} {
    lappend libraries [check_file $tag $platform/lib/NLDM/$macro.lib]
  }
  source $platform/liberty_suppressions.tcl
  foreach library $libraries {
    read_liberty $library
  }

  read_db $odb

  # clock-path slew limits as the SDC sets them, for clock_slew.tcl
  set ::clock_path_limits {}
  rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_sdc
  proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
    if {$path_type eq "clk" && $min_max eq "max"} {
      set name [get_name $clock]
      set limit [sta::time_sta_ui $slew]
      if {[dict exists $::clock_path_limits $name]} {
        set limit [expr {min($limit, [dict get $::clock_path_limits $name])}]
      }
      dict set ::clock_path_limits $name $limit
    }
    ::sta::set_slew_limit_clk_sdc $clock $transition $path_type $min_max $slew
  }

  # the project's SDC picks the mode from SIGNOFF_MODE and counts its port
  # budgets from the built tree
  set ::SIGNOFF_MODE $mode
  # a database before the tree is timed with ideal clocks (CHECK_CLOCKS=ideal)
  set ideal [expr {[check_input CHECK_CLOCKS propagated] eq "ideal"}]
  set ::clock_tree_built [expr {!$ideal}]
  read_sdc $sdc
  if {!$ideal} {
    set_propagated_clock [all_clocks]
  }

  # an SDC that ignores SIGNOFF_MODE (such as one written back by the flow)
  # would time every mode as func, so the case analysis is checked here
  set expected [expr {$mode eq "shift" ? 1 : 0}]
  foreach port {scan_en scan_mode} {
    set value [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports $port]]]
    if {$value ne $expected} {
      check_fail $tag "$sdc gives $port '$value' in mode $mode, expected $expected"
    }
  }

  if {!$parasitics} {
    set spef none
  } elseif {$spef eq "estimate"} {
    source $::project/flow/layer_rc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }
  puts "$tag: [file tail $odb], parasitics [file tail $spef], corner $corner, mode $mode"
  return [list $corner $mode]
}
