# Trial, not part of the flow: the scan chains stitched again once the tree
# is built, before the tree stage's repair (CTS_TRIAL_TCL of
# flow/cts_post.tcl). Each chain keeps its registers, its first and its last;
# between them, the registers on one leaf net run together, the leaves in
# the order in which the chain first reaches them, and in the chain's order
# within a leaf. A hop between two registers of one leaf shares their clock
# path down to the leaf, so the hold check credits all but the leaf's last
# wire. Buffers that fed only scan inputs are removed.
set block [ord::get_db_block]

proc rs_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the scan input that a net reaches, through buffers
proc rs_next_si {net depth} {
  if {$net eq "NULL" || $depth > 6} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      set found [rs_next_si $out [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc rs_prune {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [rs_driver $net]
    if {$loads || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set up [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $up
  }
  return $removed
}

set moved 0
set removed 0
set hops_before 0
set hops_after 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set si [rs_next_si [$port getNet] 0]
  set flops {}
  while {$si ne ""} {
    set inst [$si getInst]
    if {[lsearch -exact $flops $inst] >= 0} {
      utl::error FLW 990 "restitch: chain $chain loops at [$inst getName]"
    }
    lappend flops $inst
    set si [rs_next_si [[$inst findITerm QN] getNet] 0]
  }
  if {[llength $flops] < 3} {
    continue
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set middle [lrange $flops 1 end-1]
  set leaves [dict create]
  foreach inst $middle {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [list $first]
  dict for {leaf members} $leaves {
    lappend order {*}$members
  }
  lappend order $last
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
  }
  set previous ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_after
    }
    set previous $leaf
  }
  # every scan input after the first is fed from the QN net before it
  set old_nets {}
  foreach inst [lrange $order 1 end] {
    set iterm [$inst findITerm SI]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  for {set index 1} {$index < [llength $order]} {incr index} {
    set qn [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    [[lindex $order $index] findITerm SI] connect $qn
  }
  foreach net $old_nets {
    incr removed [rs_prune $net]
  }
  for {set index 0} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index] ne [lindex $flops $index]} {
      incr moved
    }
  }
}
puts "restitch: $moved registers moved in their chains, $removed buffers that fed only scan inputs removed,\
  hops between leaves $hops_before before, $hops_after after"
estimate_parasitics -placement
