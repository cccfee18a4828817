# Broken copy of a layout for the self-tests in checks.mk, with the fault
# that BAD_KIND names. The layout is no longer a working design afterwards.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set kind $::env(BAD_KIND)

proc plain {name} {
  return [string map {\\ {}} $name]
}

set changed 0
if {$kind eq "clock_buffers"} {
  # every clock-tree buffer swapped for the weakest buffer, the hold buffer
  # HB1xp67: the tree builder's (clkbuf_*, ring_clk's tree) and those of the
  # level-built tree of clk and its split and balance (run r16's release make
  # found clk untouched when only clkbuf_* was taken)
  set small [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
  set patterns {clkbuf_* clktree_* clksplit_* clkrepeat_* clkcopy_* clkbal_* clk_root*}
  set by_kind {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set leaf [lindex [split [plain $name] /] end]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $leaf]} {
        $inst swapMaster $small
        incr changed
        dict incr by_kind $pattern
        break
      }
    }
  }
  puts "bad_layout: clock buffers by name: $by_kind"
} elseif {$kind eq "fanout"} {
  # 40 scan inputs moved onto the output of one register
  set target $::env(BAD_REGISTER)
  set driver ""
  foreach inst [$block getInsts] {
    if {[plain [$inst getName]] eq $target} {
      set driver $inst
    }
  }
  if {$driver eq ""} {
    error "bad_layout: no instance $target"
  }
  set net [[$driver findITerm QN] getNet]
  foreach inst [$block getInsts] {
    if {$changed == 40} {
      break
    }
    if {$inst ne $driver && [string match SDFH* [[$inst getMaster] getName]]} {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $net
      incr changed
    }
  }
} elseif {$kind eq "renamed"} {
  # residual registers of every engine renamed
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {u_engine/res_(row|valid)} $name]} {
      $inst rename [string map {u_engine/res_ u_engine/renamed_} $name]
      incr changed
    }
  }
} else {
  error "bad_layout: unknown kind $kind"
}

if {!$changed} {
  error "bad_layout: $kind changed nothing"
}
puts "bad_layout: $kind, $changed instances changed"
write_db $::env(BAD_ODB)
