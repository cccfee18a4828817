# Timing ECO on the routed database. Slack is read from extracted parasitics
# at both corners. Where it is negative, repair_timing edits the netlist, the
# placer legalizes, and only the nets of new, resized or moved cells are routed
# again.
# OpenSTA crashed reading a SPEF after port delays with a reference pin, so
# the parasitics come first and the constraints after them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(LAYER_PARASITICS_FILE)

set spef $::env(RESULTS_DIR)/5_2_eco.spef
define_process_corner -ext_model_index 0 X

proc read_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  puts "eco: $label setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps\
    tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
}

read_parasitics $spef
source [file join [file dirname [info script]] reload_sdc.tcl]
report_slack before

set block [ord::get_db_block]
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  puts "eco: no repair needed"
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  exit
}

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Rebuffering crashed (signal 11) on the routed database of r07, in
# makeBufferedNet on a reset buffer, so setup repair here sizes, swaps
# thresholds, clones and splits loads, and hold repair inserts its buffers.
repair_timing_helper -skip_buffering
detailed_placement

set touched {}
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved; [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

set iterations 0
while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  incr iterations
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
