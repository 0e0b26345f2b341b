# Hold repair of one test mode on the routed layout

source flow/config.tcl
set mode $::env(ECO_MODE)
read_views both
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

# timing of the mode on extracted wires
# The routing step repairs the functional mode alone. Shift times the data
# pins of the synchronizers' first stages between the trees of different
# domains, and capture clocks the register port's flops by scan_clk, so a
# few hold misses are left to this step.
extract_parasitics -ext_model_file $rc_rules
puts "eco: $mode before repair"
report_worst_slack -min
report_tns -min

# hold cells on the failing ends, routed incrementally
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_${mode}_drc.rpt -verbose 1

# timing of the mode after repair
extract_parasitics -ext_model_file $rc_rules
puts "eco: $mode after repair"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 3 > $build_dir/eco_${mode}_hold.rpt

write_db $::env(ECO_OUTPUT)
