# Finishing of utr

source flow/config.tcl
read_views both
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# filler cells in every gap of the rows, on the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database, DEF and netlist before extraction, which drops the router's
# patches from what it reads.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# GDS with the layouts of the kit's cells and SRAMs
run_hook gds

# routing checks and timing on extracted wires
check_antennas -report_file $build_dir/final_antennas.rpt
report_utilization
extract_parasitics -for_timing -ext_model_file $rc_rules
read_constraints
set_propagated_clock [all_clocks]
report_stage final
