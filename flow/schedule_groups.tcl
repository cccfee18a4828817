# Registers of the clock schedule's groups (doc/spec.rst, Clock schedule), for
# the tree stage (flow/clock_schedule.tcl) and for the scan stitch before it
# (flow/scan_stitch.tcl), which orders each chain by the groups' offsets.
#
# sched_group_members returns a dict of instance name -> group key, and fills
# ::sched_offsets with key -> offset in ps at SS from the balance target.
# A group is either an entry of CLOCK_SCHEDULE (STAGE:NAME:OFFSET, a register
# name of the stage table, flow/checks/stages.tcl), or, with
# CLOCK_SCHEDULE_STREAM set to an offset, the stream group: the registers
# whose D pin a stream input port (CLOCK_SCHEDULE_STREAM_PORTS) reaches
# through buffers and inverters only, that is the inputs' capture registers.
source [file join [file dirname [info script]] checks stages.tcl]
set ::sched_stages $stages

proc sched_entries {} {
  set entries {}
  foreach entry $::env(CLOCK_SCHEDULE) {
    if {![regexp {^([mn]\+\d+):([^:]+):([-+]?\d+(\.\d+)?)$} $entry -> id name offset]} {
      utl::error FLW 970 "clock_schedule: cannot read entry '$entry', expected STAGE:NAME:OFFSET"
    }
    set found 0
    foreach {stage prefix names} $::sched_stages {
      if {[lindex $stage 0] eq $id && $name in $names} {
        lappend entries [list $stage $prefix $name [expr {double($offset)}]]
        set found 1
      }
    }
    if {!$found} {
      utl::error FLW 971 "clock_schedule: '$name' is not a register name of stage $id in the stage table"
    }
  }
  return $entries
}

proc sched_is_register {inst} {
  return [regexp {^(SDFH|DFFH|DFFL|SDFL)} [[$inst getMaster] getName]]
}

# capture registers of the stream inputs: D pins reached from the ports
# through buffers and inverters
proc sched_stream_registers {block} {
  set found [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $::env(CLOCK_SCHEDULE_STREAM_PORTS) {
      if {[string match $pattern $name] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
        break
      }
    }
  }
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[sched_is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          }
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

proc sched_group_members {block} {
  set ::sched_offsets [dict create]
  set members [dict create]
  set registers {}
  # database names escape the brackets that the stage table's patterns match
  foreach inst [$block getInsts] {
    lappend registers [list [string map {\\ {}} [$inst getName]] $inst]
  }
  foreach entry [sched_entries] {
    lassign $entry stage prefix name offset
    set key [format "schedule%+.0f" $offset]
    dict set ::sched_offsets $key $offset
    set count 0
    foreach item [stage_matches $registers $prefix $name] {
      dict set members [[lindex $item 1] getName] $key
      incr count
    }
    if {!$count} {
      utl::error FLW 972 "clock_schedule: no register of $stage matches $name"
    }
    puts [format "clock_schedule: %s %s, %d registers, offset %+.0f ps" $stage $name $count $offset]
  }
  if {[info exists ::env(CLOCK_SCHEDULE_STREAM)] && $::env(CLOCK_SCHEDULE_STREAM) ne ""} {
    set offset [expr {double($::env(CLOCK_SCHEDULE_STREAM))}]
    set key [format "stream%+.0f" $offset]
    dict set ::sched_offsets $key $offset
    set count 0
    set taken 0
    foreach name [sched_stream_registers $block] {
      if {[dict exists $members $name]} {
        incr taken
        continue
      }
      dict set members $name $key
      incr count
    }
    if {!$count} {
      utl::error FLW 977 "clock_schedule: no capture register of the ports $::env(CLOCK_SCHEDULE_STREAM_PORTS)"
    }
    puts [format "clock_schedule: stream inputs' capture registers, %d registers (%d in a stage group left there), offset %+.0f ps" \
      $count $taken $offset]
  }
  return $members
}
