# Trial, not part of the flow: worst setup slack and wire of each macro path
# class at placement or later (inputs as for flow/checks; CHECK_SPEF=estimate
# on a placed database). The wire is the Manhattan distance from the macro pin
# to the farthest other pin of its net, and the path's wire delay is its
# delay less the cell arcs.
source [file join [file dirname [info script]] .. checks session.tcl]
lassign [open_session macro_paths] corner mode
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
suppress_message STA 1010

proc mp_reach {iterm} {
  lassign [$iterm getAvgXY] found x y
  set far 0.0
  foreach other [[$iterm getNet] getITerms] {
    if {$other eq $iterm} { continue }
    lassign [$other getAvgXY] ok ox oy
    if {$ok} { set far [expr {max($far, abs($ox - $x) + abs($oy - $y))}] }
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    set box [$bterm getBBox]
    set far [expr {max($far, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
  }
  return [expr {$far / $::dbu}]
}

# class, macro name pattern, pin pattern, direction (from or to the macro)
set classes {
  "window read data"     *g_ref_sram*   rd_out*   from
  "source read data"     *g_src_sram*   rd_out*   from
  "window write data"    *g_ref_sram*   wd_in*    to
  "source write data"    *g_src_sram*   wd_in*    to
  "window address"       *g_ref_sram*   addr_in*  to
  "source address"       *g_src_sram*   addr_in*  to
  "transpose write"      *u_tb*         wdata_in* to
  "transpose mask"       *u_tb*         wmask_in* to
  "transpose read addr"  *u_tb*         raddr_in* to
  "transpose read data"  *u_tb*         rdata_out* from
}
foreach {class inst_pattern pin_pattern direction} $classes {
  set reaches {}
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $inst_pattern [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![string match $pin_pattern [[$iterm getMTerm] getName]]} { continue }
      lappend reaches [mp_reach $iterm]
      lappend pins [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set pins [lsort -unique [lsearch -all -inline -not $pins {}]]
  if {![llength $reaches]} {
    puts "macro_paths: $class: no pins"
    continue
  }
  set sorted [lsort -real $reaches]
  set mean [expr {[tcl::mathop::+ {*}$reaches] / [llength $reaches]}]
  if {$direction eq "from"} {
    set path [lindex [find_timing_paths -from $pins -path_delay max -group_path_count 1] 0]
  } else {
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  }
  set slack NA
  set ends ""
  if {$path ne ""} {
    set slack [format %.1f [sta::time_sta_ui [$path slack]]]
    set points [[$path path] pins]
    set ends "[get_full_name [lindex $points end]] -> [get_full_name [$path pin]]"
  }
  puts [format "macro_paths: %-20s %4d pins, reach mean %6.1f um, max %6.1f um, worst slack %s ps, %s" \
    $class [llength $reaches] $mean [lindex $sorted end] $slack $ends]
}
