# Timing ECO on the routed database. Slack is read from extracted parasitics
# at both corners. Where it is negative, repair_design and repair_timing edit
# the netlist, the placer legalizes only where cells changed, and the block is routed
# again, globally and in detail.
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
# the routed stages take the inputs' hold at the sign-off budget
set ::env(IFS_INPUT_HOLD_MARGIN) 0
source [file join [file dirname [info script]] reload_sdc.tcl]
report_slack before

set block [ord::get_db_block]
# Extraction reorders the wires and drops their patch shapes, so the routed
# database goes on as it was read (run r08s).
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  puts "eco: no repair needed"
  file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_eco.odb
  exit
}

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Slew, capacitance and wire length first: on the routed database of r07
# this split the reset net that fed res_valid (375 ps of slew at SS) and took
# that output from -34.5 to +6.1 ps. repair_timing then crashed (signal 11) in
# rebuffering (makeBufferedNet) and in buffer removal (UnbufferMove), so it
# sizes, swaps thresholds, swaps pins and clones for setup, and inserts
# buffers for hold only; on r07 that gave +13.6 ps setup and +10.0 ps hold.
# The nets that these repairs create have no parasitics in this session, so
# a new hold buffer is timed as if it drove no wire. In run r08 one such buffer
# on the ref_fill_valid input was timed at 108 ps and came out at 179 ps once
# routed, which left the fill gate's enable 57.9 ps short. Hold buffers are
# therefore placed only where setup keeps ECO_HOLD_SETUP_MARGIN.
repair_design_helper
report_slack "after repair_design"
repair_timing_helper -setup -skip_buffering -skip_buffer_removal
report_slack "after setup repair"
repair_timing_helper -hold -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
report_slack "after hold repair"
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
# The detailed router routes every net that has a guide, whatever wiring it
# already has: on r07, with only the touched nets' wires removed, its first
# pass ended with 2.8 million violations and it stopped in its connectivity
# check (signal 11). An incremental global route after removing every wire
# stopped on congestion (GRT-0232) after 20 minutes. So every signal wire is
# removed, the block is routed globally again as in the global-route stage,
# and then in detail.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets touched;\
  $removed signal wires removed for routing again"

set pin_access_args {}
append_env_var pin_access_args dbProcessNode -db_process_node 1
append_env_var pin_access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pin_access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$pin_access_args
global_route -congestion_report_file $::env(REPORTS_DIR)/5_2_eco_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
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
