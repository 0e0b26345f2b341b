# Repair of one mode on the routed layout

source flow/config.tcl
set mode $::env(ECO_MODE)
read_views all
read_db $::env(ECO_INPUT)

# timing of the mode on sign-off's parasitics
# The layout tool's own extraction read about 14% less capacitance on the
# clock nets than sign-off's, which hid shift hold misses of 0.15 ns between
# the trees (route-7). The parasitics of every corner are therefore
# extracted from this layout as sign-off does it and read here, and the
# typical corner is repaired as well.
read_corner_parasitics $::env(ECO_PARASITICS)

# Read the constraints after the parasitics. The port budgets take their
# reference register from the clock arrivals at the time the SDC is read.
# Read before the parasitics, they took another register, and a network
# input end read +0.18 ns here against -0.02 ns at sign-off (route-12).
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
puts "eco: $mode before repair"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -violators

# repair, routed incrementally
# The functional mode repairs slew and capacitance on the real wires first,
# the functional and capture modes then setup, and every mode hold.
global_route -start_incremental

# clk_dsp taps and gates balanced on sign-off's parasitics, in the first round
# The global routes read the trunk up to 0.9 ns later than the placement's
# estimate, so the first round pads what extraction shows, ahead of its
# repairs. Later rounds pad no more: nets that a pad splits lose their
# extracted parasitics, and padding in every round moved the latest tap up
# by 0.2 ns a round (build 80d7eef).
if {$::env(ECO_ROUND) == 1} {
  source flow/clock_pads.tcl
  balance_clock_taps [clock_tap_nets] ""
}
if {$mode eq "func"} {

  # Free test_mode for the slew repair. Held constant by case analysis, its
  # 1.6 mm net to the reset bypass muxes was left at 1.6 ns of slew, which
  # sign-off counts in every mode.
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set_case_analysis 0 [get_ports test_mode]
}

# Setup in capture too. Its clock passes the controller's capture mux, and
# two network input ends missed there by 0.04 ns while met in func (route-12).
if {$mode in {func capture}} {
  repair_timing -setup -setup_margin $eco_setup_margin -verbose
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1

write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
