# Trial, not part of the flow: useful skew between the filter stages in the
# tree stage, through CTS_TRIAL_TCL, judged at global routing. The targets
# come from the routed stage slacks of run r11; see runs/r11_final_vt4.rst.
# ORFS sources a hook inside a procedure, and the stage table is global
set trial_dir [file dirname [info script]]
uplevel #0 [list source [file join $trial_dir .. checks stages.tcl]]
uplevel #0 [list source [file join $trial_dir clock_skew.tcl]]
skew_macros

set skew_stages {"m+1 read address" "m+5 lane load" "m+7 lane write"}
set skew_before {}
foreach stage $skew_stages {
  set sum 0.0
  set pins [skew_stage_pins $stage]
  foreach iterm $pins {
    set sum [expr {$sum + [skew_arrival $iterm]}]
  }
  dict set skew_before $stage [expr {$sum / [llength $pins]}]
}

skew_earlier "m+1 read address" 90 BUFx12_ASAP7_75t_L 30
skew_earlier "m+5 lane load" 60 BUFx12_ASAP7_75t_L 30
skew_later "m+7 lane write" BUFx4_ASAP7_75t_L
estimate_parasitics -placement

foreach stage $skew_stages {
  set sum 0.0
  set pins [skew_stage_pins $stage]
  foreach iterm $pins {
    set sum [expr {$sum + [skew_arrival $iterm]}]
  }
  puts "clock_skew: $stage, mean arrival [format %.1f [dict get $skew_before $stage]] to [format %.1f [expr {$sum / [llength $pins]}]] ps"
}
