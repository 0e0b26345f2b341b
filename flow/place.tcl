# Placement of utr

source flow/config.tcl
read_views both
read_db $build_dir/floorplan.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met2-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement by timing, with ideal clocks
global_placement -timing_driven -density $place_density

# scan chains by location
source flow/scan_stitch.tcl

# a buffer at every port
# The clock inputs and the test pins held by case analysis get none.
buffer_ports -inputs -outputs

# keep every port buffer
# Timing repair otherwise rebuffers a port net and can leave logic on it, as
# it left the reset bypass mux on rst_dsp_n, which sign-off refuses.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match *__buf_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
  }
}

# Buffer the nets over their limits, scan_en among them. The functional
# constraints hold the scan enable by case analysis, which would leave its
# net unbuffered, so it is freed first.
free_scan_enable
estimate_parasitics -placement
repair_design

# legal places
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

report_utilization

# timing with placement wires
estimate_parasitics -placement
report_stage place

# save for the next stage and for sign-off's early check
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
