# Trial, not part of the flow: the hold buffers of one repair, grouped by the
# start and end of the hold paths through them. Inputs as for flow/checks
# (CHECK_ODB, CHECK_SDC, CHECK_SPEF, CHECK_CORNER), and:
#   HOLD_LOG        log of the stage whose repair inserted the buffers; the
#                   count found must equal its "Inserted N hold buffers"
#   HOLD_SINCE      database of the stage before, whose hold buffers are left out
#   HOLD_TSV        one line per buffer, written if set
#   CHECK_MODE      flow (default) reads the SDC as the flow's repairs do:
#                   func without the scan case analysis, with the extra input
#                   hold margin of IFS_INPUT_HOLD_MARGIN (20 ps); func or shift
#                   take the sign-off view of flow/checks/session.tcl
# Afterwards the buffers are taken out of the database in memory and the
# endpoints are timed again with placement parasitics (HOLD_STRIP=0 skips
# this), for the slack that the repair started from.
source [file join [file dirname [info script]] .. checks session.tcl]
set started [clock milliseconds]
set tag hold_table
set mode [check_input CHECK_MODE flow]

if {$mode eq "flow"} {
  set odb [check_file $tag [check_input CHECK_ODB ""]]
  set sdc [check_file $tag [check_input CHECK_SDC $project/flow/constraints/ifs.sdc]]
  set corner [check_input CHECK_CORNER FF]
  if {$corner ni {SS TT FF}} {
    check_fail $tag "corner $corner is not one of SS, TT, FF"
  }
  if {[check_input CHECK_SPEF estimate] ne "estimate"} {
    check_fail $tag "the flow view takes placement parasitics only (CHECK_SPEF=estimate)"
  }
  set platform [check_input PLATFORM_DIR [check_input FLOW_HOME /opt/orfs/flow]/platforms/asap7]
  set ::env(PLATFORM_DIR) $platform
  source $platform/liberty_suppressions.tcl
  foreach flavor {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty [check_file $tag \
        $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$release]
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty [check_file $tag $platform/lib/NLDM/$macro.lib]
  }
  read_db $odb

  # as flow/reload_sdc.tcl reads it before the repairs
  set ::clock_tree_built 1
  set ::ifs_input_hold_margin [check_input IFS_INPUT_HOLD_MARGIN 20]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $project/flow/layer_rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "$tag: [file tail $odb], parasitics estimate, corner $corner, flow view\
    (input hold margin $::ifs_input_hold_margin ps)"
} else {
  set ::ifs_input_hold_margin 0
  set sdc [check_input CHECK_SDC $project/flow/constraints/ifs.sdc]
  lassign [open_session $tag] corner mode
}
suppress_message STA 1010
set block [ord::get_db_block]

# hold buffers of the stage
set earlier {}
set since [check_input HOLD_SINCE ""]
if {$since ne ""} {
  set other [odb::dbDatabase_create]
  odb::read_db $other [check_file $tag $since]
  foreach inst [[[$other getChip] getBlock] getInsts] {
    dict set earlier [$inst getName] 1
  }
  odb::dbDatabase_destroy $other
}
set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|/)hold[0-9]+$} $name] && ![dict exists $earlier $name]} {
    dict set buffers $name $inst
  }
}
set found [dict size $buffers]

set logged ""
set log [check_input HOLD_LOG ""]
if {$log ne ""} {
  set channel [open [check_file $tag $log]]
  set logged 0
  foreach line [split [read $channel] \n] {
    if {[regexp {Inserted ([0-9]+) hold buffers} $line -> count]} {
      incr logged $count
    }
  }
  close $channel
}
puts "$tag: $found hold buffers found[expr {$logged eq "" ? "" : ", $logged in [file tail $log]"}]"

# clock branch of a clock pin: the gate above it, or free
set branch_cache {}
proc clock_branch {iterm} {
  set net [$iterm getNet]
  set visited {}
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::branch_cache $net]} {
      set result [dict get $::branch_cache $net]
      break
    }
    lappend visited $net
    if {[llength [$net getBTerms]]} {
      set result [expr {[[lindex [$net getBTerms] 0] getName] eq "ring_clk" ? "ring" : "free"}]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set result "?"
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set result [gate_label [$inst getName]]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set result "?"
      break
    }
    set net [$input getNet]
  }
  if {![info exists result]} {
    set result "?"
  }
  foreach net $visited {
    dict set ::branch_cache $net $result
  }
  return $result
}

proc gate_label {name} {
  if {[regexp {[ug]_gate_([a-z]+)(\\?\[[0-9]+\\?\])?} $name -> unit index]} {
    return "$unit[string map {\\ {}} $index]"
  }
  return $name
}

proc clock_iterm {inst} {
  foreach pin {CLK clk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# group of a start or end pin, and the clock branch of its instance
proc pin_group {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    set macro [expr {[$master getName] eq "fakeram_256x128" ? "SRAM" : "register file"}]
    switch -regexp $pin {
      {^(rd_out|rdata_out)} { set kind "read data" }
      {^(wd_in|wdata_in|wmask_in)} { set kind "write data" }
      {^(addr_in|waddr_in)} { set kind "address" }
      {^raddr_in} { set kind "read address" }
      {^ren_in} { set kind "read enable" }
      default { set kind "enable" }
    }
    return [list "$macro $kind" [clock_branch [clock_iterm $inst]]]
  }
  if {[string match ICG* [$master getName]]} {
    return [list [expr {$pin eq "ENA" ? "gate enable" : "gate test enable"}] [gate_label [$inst getName]]]
  }
  set kind [switch -- $pin {SI {concat SI} SE {concat SE} D {concat D} QN {concat register} default {concat $pin}}]
  return [list $kind [clock_branch [clock_iterm $inst]]]
}

proc port_group {name} {
  switch -regexp $name {
    {^(job_|ref_fill_|src_fill_)} { return "stream input" }
    {^res_} { return "result input" }
    {^scan_in} { return "scan_in port" }
    {^scan_(en|mode)} { return "scan control port" }
    {^ring_} { return "ring input" }
    default { return "input $name" }
  }
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# clock arrival (late, rising) at a pin, in ps
proc clock_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# input delays count from a reference register of each clock (the SDC's
# at_mean_arrival), so a port path's launch clock is that register's
set reference {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [array names ::clock_arrival::chosen] {
    dict set reference [lindex [split $key ,] 0] [sta::sta_to_db_pin $::clock_arrival::chosen($key)]
  }
} else {
  # an SDC written back by the flow names the reference pins itself
  set channel [open $sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_input_delay .*get_clocks \{([^\}]+)\}.*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]
        && ![dict exists $reference $clock]} {
      dict set reference $clock [sta::sta_to_db_pin [get_pins $pin]]
    }
  }
  close $channel
}
foreach clock [dict keys $reference] {
  puts "$tag: input delays of $clock count from [get_full_name [sta_pin [dict get $reference $clock]]]"
}

proc dbinst_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  return [$iterm getInst]
}

# Start, end, slack and capture clock of one hold path. Pin properties such as
# arrivals rerun the search and free the paths found so far, so a path is read
# out completely before any of them is asked for.
proc path_facts {path_end} {
  set start_pin [[[$path_end path] start_path] pin]
  set start_term [sta::sta_to_db_pin $start_pin]
  if {$start_term eq "NULL"} {
    set start_term ""
  }
  set end_term [sta::sta_to_db_pin [$path_end pin]]
  if {$end_term eq "NULL"} {
    set end_term ""
  }
  # last pin that the launch and capture clock paths share, for the
  # reconvergence credit
  set common ""
  set target [$path_end target_clk_path]
  if {$target ne "NULL"} {
    foreach launch_pin [lreverse [[$path_end path] pins]] capture_pin [lreverse [$target pins]] {
      if {$launch_pin ne $capture_pin} {
        break
      }
      set common $launch_pin
    }
  }
  return [list start_term $start_term start_port [get_full_name $start_pin] common $common \
    start_clock [get_name [get_property $path_end startpoint_clock]] \
    end_term $end_term end_port [get_full_name [$path_end pin]] \
    slack [sta::time_sta_ui [$path_end slack]] capture [sta::time_sta_ui [$path_end target_clk_delay]]]
}

# groups, names and clock skew of a path from its facts
proc describe {facts} {
  set start_term [dict get $facts start_term]
  if {$start_term eq ""} {
    set start_name [dict get $facts start_port]
    set start [list [port_group $start_name] port]
    set launch_pin [dict get $::reference [dict get $facts start_clock]]
  } else {
    set start_name [[$start_term getInst] getName]
    set start [pin_group $start_term]
    set launch_pin [clock_iterm [$start_term getInst]]
  }
  set launch [clock_arrival $launch_pin]
  set launch_early [get_property [sta_pin $launch_pin] arrival_min_rise]
  set credit 0.0
  if {[dict get $facts common] ne ""} {
    set common [dict get $facts common]
    set credit [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]
  }

  set end_term [dict get $facts end_term]
  set capture [dict get $facts capture]
  if {$end_term eq ""} {
    set end_name [dict get $facts end_port]
    set end [list "output port" port]
    set capture ""
    set skew ""
    set check_skew ""
  } else {
    set end_name "[[$end_term getInst] getName]/[[$end_term getMTerm] getName]"
    set end [pin_group $end_term]
    set skew [expr {$capture - $launch}]
    set check_skew [expr {$capture - $launch_early - $credit}]
  }
  return [list start $start start_name $start_name end $end end_name $end_name \
    slack [dict get $facts slack] launch $launch capture $capture skew $skew check_skew $check_skew]
}

# endpoints in the fan-out cone of a pin, up to registers, gates, macros and
# output ports
proc fanout_endpoints {net} {
  set found {}
  set queue [list $net]
  set seen [dict create $net 1]
  while {[llength $queue] && [llength $found] < 5000} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential [$inst getMaster]]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
          dict set seen [$output getNet] 1
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# worst hold path of every endpoint, and each buffer on it
set on_worst {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 1e6] {
  set on_path {}
  foreach pin [[$path_end path] pins] {
    set inst [dbinst_of $pin]
    if {$inst ne "" && [dict exists $buffers [$inst getName]]} {
      lappend on_path [$inst getName]
    }
  }
  if {[llength $on_path]} {
    lappend on_worst [list $on_path [path_facts $path_end]]
  }
}
set records {}
foreach item $on_worst {
  lassign $item on_path facts
  set record [describe $facts]
  foreach name $on_path {
    if {![dict exists $records $name] || [dict get $records $name slack] > [dict get $record slack]} {
      dict set records $name $record
    }
  }
}
set from_endpoints [dict size $records]

# a buffer on no endpoint's worst path: the worst path through it
foreach name [dict keys $buffers] {
  if {[dict exists $records $name]} {
    continue
  }
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -through [sta_pin \
      [[dict get $buffers $name] findITerm A]] -group_path_count 1 -endpoint_path_count 1] {
    set facts [path_facts $path_end]
    if {$worst eq "" || [dict get $facts slack] < [dict get $worst slack]} {
      set worst $facts
    }
  }
  if {$worst ne ""} {
    dict set records $name [describe $worst]
  }
}
puts "$tag: [dict size $records] buffers on a timed hold path ($from_endpoints on an endpoint's worst path)"

# fan-out endpoints of every buffer
set protected {}
dict for {name inst} $buffers {
  set endpoints [fanout_endpoints [[$inst findITerm Y] getNet]]
  dict set protected $name $endpoints
}

# the repair's starting point: the buffers taken out in memory
proc strip_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {![llength [$output getBTerms]]} {
    set keep $input
    set drop $output
  } elseif {![llength [$input getBTerms]]} {
    set keep $output
    set drop $input
  } else {
    return 0
  }
  foreach iterm [$drop getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $keep
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $drop
  return 1
}

set endpoint_names {}
dict for {name record} $records {
  dict set endpoint_names [dict get $record end_name] 1
}
set strip [check_input HOLD_STRIP 1]
set before {}
if {$strip} {
  set after_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set stripped 0
  dict for {name inst} $buffers {
    incr stripped [strip_buffer $inst]
  }
  estimate_parasitics -placement
  set before_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set margin [check_input HOLD_MARGIN 10]
  set under_zero 0
  set under_margin 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin] {
    incr under_margin
    if {[$path_end slack] < 0} {
      incr under_zero
    }
  }
  foreach end_name [dict keys $endpoint_names] {
    set pin [get_pins -quiet $end_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $end_name]
    }
    if {$pin ne ""} {
      dict set before $end_name [get_property $pin slack_min]
    }
  }
  puts [format "%s: %d buffers taken out, worst hold %.1f ps (%.1f with them),\
    %d endpoints under 0 ps and %d under %s ps" $tag $stripped $before_worst $after_worst \
    $under_zero $under_margin $margin]
}

# table by start and end group
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return ""
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc start_label {start} {
  lassign $start kind branch
  if {$branch eq "port"} {
    return $kind
  }
  if {$kind eq "register"} {
    return "register ($branch)"
  }
  return $kind
}

proc end_label {end} {
  lassign $end kind branch
  if {$branch eq "port" || [string match "SRAM*" $kind] || [string match "register file*" $kind] || [string match "gate*" $kind]} {
    return $kind
  }
  return "$kind ($branch)"
}

# coarse classes: port, macro, or a register of the same or another branch
proc start_class {record} {
  lassign [dict get $record start] kind branch
  if {$branch eq "port"} {
    return $kind
  }
  if {$kind ne "register"} {
    return "$kind (early read clock)"
  }
  lassign [dict get $record end] end_kind end_branch
  if {$end_kind ni {SI SE D}} {
    return "register"
  }
  return [expr {$branch eq $end_branch ? "register, same branch" : "register, other branch"}]
}

proc end_class {record} {
  lassign [dict get $record end] kind branch
  switch -glob $kind {
    SI { return "scan input (SI)" }
    D { return "functional D" }
    SRAM* - "register file*" { return "SRAM or register file pin" }
    gate* { return "clock gate enable" }
    default { return $kind }
  }
}

proc group_rows {records key_proc} {
  set groups {}
  dict for {name record} $records {
    dict lappend groups [{*}$key_proc $record] $name
  }
  set rows {}
  dict for {key names} $groups {
    set skews {}
    set check_skews {}
    set slacks {}
    set befores {}
    set ends {}
    set cone {}
    foreach name $names {
      set record [dict get $records $name]
      if {[dict get $record skew] ne ""} {
        lappend skews [dict get $record skew]
        lappend check_skews [dict get $record check_skew]
      }
      lappend slacks [dict get $record slack]
      dict set ends [dict get $record end_name] 1
      foreach endpoint [dict get $::protected $name] {
        dict set cone $endpoint 1
      }
      if {[dict exists $::before [dict get $record end_name]]} {
        lappend befores [dict get $::before [dict get $record end_name]]
      }
    }
    lappend rows [list [llength $names] [dict size $ends] [dict size $cone] {*}$key \
      [median $skews] [median $check_skews] [median $slacks] [median $befores]]
  }
  return [lsort -integer -decreasing -index 0 $rows]
}

proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

proc print_rows {title rows} {
  puts "\n$title"
  puts [format "%7s %7s %7s  %-36s %-30s %7s %7s %7s %7s" buffers ends cone start end skew check after before]
  set total 0
  foreach row $rows {
    lassign $row count ends cone start end skew check_skew slack before
    incr total $count
    puts [format "%7d %7d %7d  %-36s %-30s %7s %7s %7s %7s" $count $ends $cone $start $end \
      [ps $skew] [ps $check_skew] [ps $slack] [ps $before]]
  }
  puts [format "%7d  total" $total]
}

proc fine_key {record} {
  return [list [start_label [dict get $record start]] [end_label [dict get $record end]]]
}

proc coarse_key {record} {
  return [list [start_class $record] [end_class $record]]
}

# skew: late capture minus late launch clock arrival; check: as the hold
# check counts it, late capture minus early launch less the reconvergence
# credit; after and before: median endpoint slack with and without the buffers
print_rows "by start and end group" [group_rows $records coarse_key]
print_rows "by start and end register branch" [group_rows $records fine_key]
set untimed [expr {$found - [dict size $records]}]
puts "$tag: $untimed buffers on no timed hold path"

# per-buffer lines
set tsv [check_input HOLD_TSV ""]
if {$tsv ne ""} {
  set channel [open $tsv w]
  puts $channel [join {buffer start_group start_branch start end_group end_branch end slack_ps before_ps \
    launch_ps capture_ps skew_ps check_skew_ps fanout_endpoints} \t]
  dict for {name inst} $buffers {
    if {![dict exists $records $name]} {
      puts $channel [join [list $name - - - - - - - - - - - - [llength [dict get $protected $name]]] \t]
      continue
    }
    set record [dict get $records $name]
    set end_name [dict get $record end_name]
    puts $channel [join [list $name {*}[dict get $record start] [dict get $record start_name] \
      {*}[dict get $record end] $end_name [ps [dict get $record slack]] \
      [ps [expr {[dict exists $before $end_name] ? [dict get $before $end_name] : ""}]] \
      [ps [dict get $record launch]] [ps [dict get $record capture]] [ps [dict get $record skew]] \
      [ps [dict get $record check_skew]] [llength [dict get $protected $name]]] \t]
  }
  close $channel
}

puts [format "%s: %.0f s" $tag [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$logged ne "" && $logged != $found} {
  check_fail $tag "$found hold buffers found against $logged in the log"
}
