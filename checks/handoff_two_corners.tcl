# Fast timing model of a session with both corners

source flow/config.tcl
set output $::env(CHECK_OUTPUT)
set handoff_dir $::env(HANDOFF_DIR)

# both corners, as the flow's own sessions load them
read_views both
read_db $build_dir/final.odb
read_spef -corner slow $handoff_dir/utr_ss_100C_1v60.spef
read_spef -corner fast $handoff_dir/utr_ff_n40C_1v95.spef

# functional constraints without the input drivers
set ::clock_tree_built 1
rename ::set_driving_cell ::check_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename ::set_driving_cell {}
rename ::check_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -corner fast -library_name utr_func_ff_n40C_1v95 -cell_name utr $output
puts "two corners: fast model in $output"
