# Placement of utr

source flow/config.tcl
read_views
read_db $build_dir/floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement by timing, with ideal clocks
global_placement -timing_driven -density $place_density

# scan chains by location
source flow/scan_stitch.tcl

# Buffer the nets over their limits, scan_en among them. The scan enable is
# held by case analysis in the mission constraints, so its ports are
# buffered too.
estimate_parasitics -placement
repair_design -case_ports

# legal places
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# utilization as the plan defines it: cells and taps over the core less the
# macros, their halos and the channels
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ([$master getWidth] / double($dbu) + 2 * $macro_halo) \
      * ([$master getHeight] / double($dbu) + 2 * $macro_halo)}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set channel_area 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set channel_area [expr {$channel_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set channel_area [expr {$channel_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_area - $channel_area}]
puts [format "utilization: cells and taps %.0f um2, core %.0f um2, macros with halos %.0f um2, channels %.0f um2" \
  $cell_area $core_area $macro_area $channel_area]
puts [format "utilization: %.1f %% of the free core of %.0f um2" [expr {100.0 * $cell_area / $free_area}] $free_area]

# timing at the slow corner with placement wires
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_drv.rpt
report_clock_min_period

# save for the next stage and for sign-off's early check
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
