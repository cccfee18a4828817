# Stage registers of the filter paths, as the stage table of the specification
# lists them. Synthesis names a register that drives a module output after the
# port, so tree_rows is level[5].operand and residual res_row. The lanes'
# column sequence and write control are one shared copy, u_lane_control.
set reference {^u_reference_read/}
set lane {^(g_kernel\[\d+\]\.g_strip\[\d+\]\.u_lane|u_lane_control)/}
set engine {^g_pair\[\d+\]\.u_engine/}
set stages [list \
  "m+1 read address" $reference {sram_rd_en sram_rd_addr_even sram_rd_addr_odd {request_\w+}} \
  "m+3 read data" $reference {pair_q pair_offset pair_tag} \
  "m+4 segment" $reference {seg_pixels seg_tag seg_valid} \
  "m+5 lane load" $lane {digits taps tag column} \
  "m+6 lane tree" $lane {{level\[5\]\.operand} tree_column tree_tag} \
  "m+7 lane write" $lane {sample write_field write_tag write_valid} \
  "n+1 engine read" $engine {booth_one booth_two booth_negative booth_sign read_valid read_first read_last} \
  "n+2 engine accumulate" $engine {{lane_tree\[\d+\]\.accum_sum} {lane_tree\[\d+\]\.accum_carry}} \
  "n+10 engine residual" $engine {res_row res_valid} \
]

# the registers of one name, from a list of {name instance} pairs
proc stage_matches {registers prefix name} {
  set pattern "$prefix$name\(\\\[\\d+\\\])*\\$"
  set found {}
  foreach item $registers {
    if {[regexp $pattern [lindex $item 0]]} {
      lappend found $item
    }
  }
  return $found
}

# output stages of the reset synchronizers, named after their output q
set reset_outputs {{^u_sync_rst/q\$} {^u_sync_ring_rst/q\$} {^u_sync_ring_rst_clk/q\$}}

proc reset_output {name} {
  foreach pattern $::reset_outputs {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}
