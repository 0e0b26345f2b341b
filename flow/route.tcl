# Routing of utr

source flow/config.tcl
read_views both
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met2-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

# global routing capacity by layer
# These cuts leave the detailed router room on the crowded lower layers. A
# flat sky130 block with SRAMs routed with them. They are set here and not
# before placement, where the placer would read them too and inflate cells.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route, which stops the run if overflow is left. Detailed routing
# of an overflowed global route does not converge.
proc global_route_or_stop {stage} {
  global build_dir
  if {[catch {global_route -congestion_report_file $build_dir/${stage}_congestion.rpt} message]} {
    puts "route: global route of $stage left overflow: $message"
    write_db $build_dir/${stage}_failed.odb
    exit 1
  }
}

# Read the constraints again on each new set of wires. The port budgets
# take their reference register from the clock arrivals at the time the SDC
# is read, which were those of the tree without wires until now.
proc constraints_on_wires {} {
  read_constraints
  free_scan_enable
  set_propagated_clock [all_clocks]
}

global_route_or_stop grt
estimate_parasitics -global_routing
constraints_on_wires
report_stage grt_before_repair

# Repair in rounds, each followed by a new global route of all nets.
# Repairs estimate the nets they add from their pins. Routed one by one in
# the room that the other nets leave, such nets went round the macros and
# ended far longer, so every net is routed again after each round.
proc repair_round {stage} {
  global hold_margin
  repair_design
  repair_timing -setup -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
  detailed_placement
  global_route_or_stop $stage
  estimate_parasitics -global_routing
  constraints_on_wires
}

# clock trees evened out on their global routes, by the router's own command
run_hook tree_on_routes
detailed_placement

repair_round grt_repair1
report_stage grt_repair1

# antennas, ahead of the last round
# A margin of 30% below the allowed ratios, on the global routes, left no
# antenna faults after detailed routing. The cells that the repair hangs on
# long nets load them, so the last round repairs the slew they cost.
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
repair_round grt_repair2
check_placement -verbose
check_antennas -report_file $build_dir/grt_antennas.rpt

report_utilization
estimate_parasitics -global_routing
report_stage grt
write_db $build_dir/grt.odb

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# repair on extracted wires, by the router's own command
run_hook routed_repair
report_stage route

# Route once more, which restores what extraction left out of the wires,
# and count what is left.
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/route_antennas.rpt
report_utilization

report_design_area
write_db $build_dir/route.odb
write_def $build_dir/route.def
