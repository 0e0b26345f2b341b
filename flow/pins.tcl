# Pin placement

set block [ord::get_db_block]

# ports by name pattern
proc ports_like {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend found $name
    }
  }
  return $found
}

# Both fast clocks enter at the southwest corner, next to the clock
# controllers, within 200 um of the corner.
set_io_pin_constraint -pin_names {clk_dsp clk_cnv} -region bottom:40-160

# AFE buses on the south edge under the front end
set_io_pin_constraint -pin_names [ports_like afe_*] -region bottom:200-1150 -group -order

# test pins and the domain resets on the west edge near its south end
set test_pins [concat [ports_like scan_*] [ports_like test_*] rst_dsp_n rst_cnv_n]
set_io_pin_constraint -pin_names $test_pins -region left:40-400

# placed macros as {xMin yMin xMax yMax} in microns
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# gaps between neighbouring macros of a row or column
proc macro_gaps {boxes low_index high_index} {
  set gaps {}
  set sorted [lsort -real -index $low_index $boxes]
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set low [lindex $sorted [expr {$index - 1}] $high_index]
    set high [lindex $sorted $index $low_index]
    lappend gaps [list $low $high]
  }
  return $gaps
}

# Network streams on the north edge, in the gap between the north band and
# the east column. Placed in the narrow gaps between the band's columns, the
# transmit streams drew their logic into the strip above the band, where
# global routing overflowed at both gaps.
set top_of_band 0.0
set east_edge 0.0
foreach box $macro_boxes {
  set top_of_band [expr {max($top_of_band, [lindex $box 3])}]
  set east_edge [expr {max($east_edge, [lindex $box 2])}]
}
set top_row {}
set east_column {}
foreach box $macro_boxes {
  if {[lindex $box 2] > $east_edge - 1.0} {
    lappend east_column $box
  } elseif {[lindex $box 3] > $top_of_band - 50.0} {
    lappend top_row $box
  }
}
set east_west_edge [lindex [lsort -real -index 0 $east_column] 0 0]
set band_east_edge [lindex [lsort -real -index 2 $top_row] end 2]
set network_ports [concat [ports_like net_btx_*] [ports_like net_dtx_*] [ports_like net_brx_*] [ports_like net_drx_*]]
set_io_pin_constraint -pin_names $network_ports \
  -region top:[format %.0f [expr {$band_east_edge + 4.0}]]-[format %.0f [expr {$east_west_edge - 4.0}]]

# Register port on the east edge, in the east column's channels from the
# south, by group: request, address and clock, then write data, then read data.
set east_channels [macro_gaps $east_column 1 3]
set host_groups [list \
  [concat [ports_like reg_req] [ports_like reg_write] [ports_like reg_addr*] [ports_like reg_ack] clk_host rst_host_n] \
  [ports_like reg_wdata*] \
  [ports_like reg_rdata*]]
foreach channel_span $east_channels ports $host_groups {
  lassign $channel_span low high
  set_io_pin_constraint -pin_names $ports -region right:[format %.0f [expr {$low + 4.0}]]-[format %.0f [expr {$high - 4.0}]]
}

# signals on met2 and met3 only
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 20
