# Scan chains by placement, after the first global placement so that the pin
# placer sees them. Chains 0 to 29 take the clk flops in column groups from
# west to east, each running south along the group's west half and back north
# along its east half, so both ends lie near the north edge where the scan pins
# are. The ring_clk flops fill chains 30 and 31 alone, so no chain crosses
# clocks. SDFHx has only QN, so every chain inverts from flop to flop.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set ring_chains $::env(SCAN_RING_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# the clock port behind a pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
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
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage takes an asynchronous reset port or a register
# of the other clock, at most through buffers and inverters.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in {rst_n ring_rst_n}}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[clock_source [$source findITerm CLK]] ne $clock}]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# The clock gate that drives a pin, or the port for an ungated flop. The tree
# balances gated branches against each other only coarsely, so a chain that
# hops between them needs hold buffers at each hop (1,708 of the 2,986 hold
# buffers of run r09 drove SI pins).
proc clock_group {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [[$candidate getInst] getName]
    }
  }
  return [$net getName]
}

# The clock schedule's groups (flow/schedule_groups.tcl): registers of one
# gate and one offset run in one stretch, and the stretches run from the
# latest offset to the earliest, so that a hop goes from a register clocked
# later to one clocked earlier. Run r18 stitched by gate alone, and 823 of its
# 990 hold buffers on scan inputs stood on hops between a scheduled group and
# the other registers of its gate.
source [file join [file dirname [info script]] schedule_groups.tcl]
set ::stitch_offsets [dict create]
set ::stitch_members [dict create]
if {$::env(CLOCK_SCHEDULE) ne "" || ([info exists ::env(CLOCK_SCHEDULE_STREAM)] && $::env(CLOCK_SCHEDULE_STREAM) ne "")} {
  set ::stitch_members [sched_group_members $block]
  set ::stitch_offsets $::sched_offsets
}
proc stitch_offset {inst} {
  set name [$inst getName]
  if {[dict exists $::stitch_members $name]} {
    return [dict get $::stitch_offsets [dict get $::stitch_members $name]]
  }
  return 0.0
}

# flops by clock
set clk_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set flop [list $x $y $inst [list [clock_group [$inst findITerm CLK]] [stitch_offset $inst]]]
  switch $clock {
    clk { lappend clk_flops $flop }
    ring_clk { lappend ring_flops $flop }
    default { utl::error FLW 921 "scan_stitch: no clock port found for [$inst getName]" }
  }
}

# column groups of near equal size, each folded into a U
proc fold_chains {flops groups} {
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set chains {}
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $total / $groups}]
    set last [expr {($group + 1) * $total / $groups - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $members $half end]]
    set groups_of_chain [dict create]
    foreach flop [concat $down $up] {
      dict lappend groups_of_chain [lindex $flop 3] [lindex $flop 2]
    }

    # each clock group's flops run in one stretch, the stretches from the
    # latest offset to the earliest (in the order met where offsets are equal)
    set stretches {}
    set order 0
    dict for {key members_of_group} $groups_of_chain {
      lappend stretches [list [lindex $key 1] [incr order] $members_of_group]
    }
    set chain {}
    foreach stretch [lsort -real -decreasing -index 0 [lsort -integer -index 1 $stretches]] {
      lappend chain {*}[lindex $stretch 2]
    }
    lappend chains $chain
  }
  return $chains
}

set clk_groups [expr {$chain_count - [llength $ring_chains]}]
set clk_chains [fold_chains $clk_flops $clk_groups]
set ring_groups [fold_chains $ring_flops [llength $ring_chains]]
set chains {}
set ring_index 0
set clk_index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain in $ring_chains} {
    lappend chains [list ring_clk [lindex $ring_groups $ring_index]]
    incr ring_index
  } else {
    lappend chains [list clk [lindex $clk_chains $clk_index]]
    incr clk_index
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] clock flops
  if {[llength $flops] == 0 || [llength $flops] > $chain_limit} {
    utl::error FLW 922 "scan_stitch: chain $chain would hold [llength $flops] flops"
  }

  # A chain starts at an unscheduled register, so that the scan_in port
  # does not meet a later group's clock, and ends at one, since the scan_out
  # register counts among the port registers (within 44.45 ps of the mean):
  # the first unscheduled register moves to the front if a later group
  # leads, and the last one that is no synchronizer's first stage to the end.
  if {[stitch_offset [lindex $flops 0]] != 0} {
    set head -1
    for {set index 0} {$index < [llength $flops]} {incr index} {
      if {[stitch_offset [lindex $flops $index]] == 0} {
        set head $index
        break
      }
    }
    if {$head < 0} {
      utl::error FLW 978 "scan_stitch: chain $chain holds only scheduled registers"
    }
    set flops [concat [list [lindex $flops $head]] [lreplace $flops $head $head]]
  }

  # no chain ends on a synchronizer's first stage
  set tail [llength $flops]
  while {$tail > 0 && ([first_stage [lindex $flops $tail-1] $clock] || [stitch_offset [lindex $flops $tail-1]] != 0)} {
    incr tail -1
  }
  if {$tail <= 1} {
    utl::error FLW 923 "scan_stitch: chain $chain has no unscheduled register that is no synchronizer first stage to end at"
  }
  set flops [concat [lrange $flops 0 $tail-2] [lrange $flops $tail end] [lindex $flops $tail-1]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # the RTL ties scan_out low; its tie and buffers go
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    set next "NULL"
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
    set tied $next
  }

  puts $report [format "%2d %-8s %4d %s %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "scan_stitch: [llength $clk_flops] clk flops on $clk_groups chains,\
  [llength $ring_flops] ring_clk flops on [llength $ring_chains]"
