# Placement buffers that drive more than PLACE_FANOUT_LIMIT loads are copied,
# each copy driven in parallel from the buffer's input and taking a group of
# loads along the longer side of their spread. In run r14 the timing-driven
# repair of global placement left u_decision/place5008 (BUFx6f) driving 63
# loads over 60 um, which routed at up to 321 ps of slew against 320 ps and
# was only split by the ECO. The repairs that follow time the copies.
set block [ord::get_db_block]
set limit $::env(PLACE_FANOUT_LIMIT)
set nets 0
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $limit} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]

  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $iterm $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set groups [expr {([llength $keyed] + $limit - 1) / $limit}]
  set size [expr {([llength $keyed] + $groups - 1) / $groups}]

  for {set group 1} {$group < $groups} {incr group} {
    set name [$inst getName]_copy$group
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    set sum_x 0.0
    set sum_y 0.0
    set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    foreach item $members {
      lassign $item key iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  incr nets
}
puts "global_place: $nets buffered nets over $limit loads, $copies buffer copies"

# port and repair buffers from global placement take their supplies
global_connect
