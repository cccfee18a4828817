# The register files' read data, driven per engine. Each read-data bit of a
# register file feeds the accumulate stage of three engines. In run r16 each
# such pin drove 33 loads in the three engines on one net (39.7 fF), and the
# wire to the farthest engine took 110.0 ps at SS at sign-off, the engine
# accumulate stage's worst path (+190.5 ps, the low end of the stage spread).
# Here every read-data net of a register file gets one buffer for each engine
# that it loads, at the centre of that engine's loads, so that the register
# file's pin drives only the buffer inputs and the wire to them.
#
# rdata_buffer CELL MIN_LOADS: the nets are found by query (every net on a
# rdata_out pin of a fakeregfile_128x64), and their loads grouped by the
# top-level instance that holds them (g_pair[N].u_engine). A repair buffer
# that the placement stage left among the loads is removed first and its
# loads join the register file's net. In run r17 such a BUFx2 drove 13
# engine loads and lay on the engine accumulate stage's worst routed path. A
# group of fewer than MIN_LOADS pins stays on the register file's net. The
# buffers are called rdbuf_* and their nets rdbuf_net_*; the caller
# legalizes them.
proc rdata_buffer {cell min_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets 0
  set buffers 0
  set kept 0
  set absorbed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match rdata_out* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }

      # placement buffers, chains included
      while {[set buffer [rdata_placement_buffer $net $iterm]] ne ""} {
        set output ""
        foreach pin [$buffer getITerms] {
          if {[$pin isOutputSignal]} {
            set output [$pin getNet]
          }
        }
        foreach pin [$output getITerms] {
          if {![$pin isOutputSignal]} {
            $pin disconnect
            $pin connect $net
          }
        }
        puts "rdata_buffer: [$buffer getName] ([[$buffer getMaster] getName]) on [$net getName] removed"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr absorbed
      }

      set groups [dict create]
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set name [[$load getInst] getName]
        set top [lindex [split $name /] 0]
        dict lappend groups $top $load
      }
      if {[dict size $groups] < 2} {
        continue
      }
      incr nets
      set net_name [$net getName]
      dict for {top loads} $groups {
        if {[llength $loads] < $min_loads} {
          incr kept [llength $loads]
          continue
        }
        set sx 0.0
        set sy 0.0
        set pins {}
        foreach load $loads {
          lassign [$load getAvgXY] found x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
        set x [expr {$sx / [llength $loads] / $dbu}]
        set y [expr {$sy / [llength $loads] / $dbu}]
        set tag [regsub -all {[^A-Za-z0-9]+} "${net_name}_$top" _]
        insert_buffer -net $net_name -load_pins $pins -buffer_cell $cell \
          -location [list $x $y] -buffer_name rdbuf_$tag -net_name rdbuf_net_$tag
        incr buffers
      }
    }
  }
  puts "rdata_buffer: $absorbed placement buffers removed, $buffers $cell buffers on $nets register-file read-data nets, $kept loads left on the register files' pins"
  return $buffers
}

# A load outside the engines whose cell is a buffer and whose output drives
# cell pins only; a port on its output keeps it in place, because the net
# name would have to follow the port.
proc rdata_placement_buffer {net driver} {
  foreach load [$net getITerms] {
    if {$load eq $driver || ![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    set top [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
    if {[$master isBlock] || ![string match BUF* [$master getName]] || [regexp {^g_pair\[\d+\]\.u_engine$} $top]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && ![llength [[$pin getNet] getBTerms]]} {
        return $inst
      }
    }
  }
  return ""
}
