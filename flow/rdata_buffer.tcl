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
# top-level instance that holds them (g_pair[N].u_engine). A group of fewer
# than MIN_LOADS pins (a repair buffer that the placement stage left) stays
# on the register file's net. The buffers are called rdbuf_* and their nets
# rdbuf_net_*; the caller legalizes them.
proc rdata_buffer {cell min_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets 0
  set buffers 0
  set kept 0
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
  puts "rdata_buffer: $buffers $cell buffers on $nets register-file read-data nets, $kept loads left on the register files' pins"
  return $buffers
}
