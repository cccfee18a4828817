# The tree builder balances the subtree below each clock gate against the rest
# only coarsely. In run r09 the 1,249 registers below the front-end gate had
# their clock 74 ps before the 941 ungated ones on average, and paths between
# such groups took most of the 796 hold buffers on data pins. Each gate with
# registers below it whose mean arrival lies more than the tolerance before
# that of the ungated registers gets buffers in front of its clock pin. One
# BUFx4 there gave 28 to 30 ps at SS, so a smaller shortfall is left.
proc cb_group {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return free
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# count and mean clock arrival of the registers of each group
proc cb_means {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set group [cb_group $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {$group ne "" && $arrival ne ""} {
      dict lappend arrivals $group $arrival
    }
  }
  set means [dict create]
  dict for {group list} $arrivals {
    set sum 0.0
    foreach value $list {
      set sum [expr {$sum + $value}]
    }
    dict set means $group [list [llength $list] [expr {$sum / [llength $list]}]]
  }
  return $means
}

proc cb_insert {gate cell} {
  set block [ord::get_db_block]
  set clock_pin [[$block findInst $gate] findITerm CLK]
  lassign [$clock_pin getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  set name clkbal_[incr ::cb_count]
  insert_buffer -buffer_cell $cell -load_pins [list [get_pins $gate/CLK]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  [$clock_pin getNet] setSigType CLOCK
}

proc clock_balance {cell tolerance max_buffers} {
  set means [cb_means]
  if {![dict exists $means free]} {
    utl::error FLW 931 "clock_balance: no ungated clk register found"
  }
  set target [lindex [dict get $means free] 1]
  dict for {gate entry} $means {
    lassign $entry count mean
    puts [format "clock_balance: %s %d registers, mean arrival %.1f ps" $gate $count $mean]
  }
  dict for {gate entry} $means {
    lassign $entry count mean
    if {$gate eq "free" || $count < 20 || $target - $mean <= $tolerance} {
      continue
    }

    # one buffer gives the step, the rest follow from it
    cb_insert $gate $cell
    estimate_parasitics -placement
    set after [lindex [dict get [cb_means] $gate] 1]
    set step [expr {$after - $mean}]
    set more 0
    if {$step > 1.0} {
      set more [expr {min($max_buffers - 1, int(round(($target - $after) / $step)))}]
    }
    for {set index 0} {$index < $more} {incr index} {
      cb_insert $gate $cell
    }
    estimate_parasitics -placement
    set final [lindex [dict get [cb_means] $gate] 1]
    puts [format "clock_balance: %s from %.1f to %.1f ps against %.1f ps, %d buffers" \
      $gate $mean $final $target [expr {$more + 1}]]
  }
}
set ::cb_count 0
