# Scan shift mode

set constraints_dir [file dirname [info script]]

# scan_clk, on every flop through the controllers and the host clock mux
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# The PLL clocks keep running during shift and reach only the controllers'
# own capture sequencers, which the scan enable holds in reset.
create_clock -name clk_dsp -period 10.0 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.3 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]
create_clock -name clk_cnv -period 16.276 [get_ports clk_cnv]
set_clock_uncertainty -setup 0.5 [get_clocks clk_cnv]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cnv]

# Hold the test pins at their shift values. Both controllers and the host
# clock mux then pass scan_clk, every clock gate is open and every scan flop
# takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir common.sdc]

# every other port against scan_clk, at 40% of its period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set tested_inputs [get_ports {afe_* net_* reg_* rst_* test_cap_sel* scan_in*} -filter "direction == input"]
set_input_delay {*}$outside -max 16.0 $tested_inputs
set_input_delay {*}$outside -min 0.0 $tested_inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# The tester holds the resets high through shift, since a reset would clear
# the chains, so they are constants here.
set_case_analysis 1 [get_ports {rst_dsp_n rst_cnv_n rst_host_n}]

# Crossings in shift
# Every flop shifts on scan_clk here, so the paths of the crossings run
# between the trees of different domains on one clock. While scan_en is 1
# each scan flop takes its scan input (the cell's next state is SCD when SCE
# is 1), so a D pin is never sampled in shift and the hold checks of the
# crossings' D paths are false. The scan shift check shifts every chain,
# these flops included, through their scan inputs.
set crossing_starts {}
foreach pattern {u_cdc_*_fifo*write_gray* u_cdc_*_fifo*read_gray* u_cdc_*_fifo*write_alive*
    u_cdc_*_fifo*read_alive* u_cdc_*_fifo*storage* u_host_if*transfer_req* u_host_if*done_level*
    u_host_if*transfer_write* u_host_if*transfer_addr* u_host_if*transfer_wdata* u_host_if*rdata_hold*} {
  lappend crossing_starts {*}[get_cells -hierarchical -filter "full_name =~ $pattern" *]
}
set data_inputs [get_pins -hierarchical -filter "lib_pin_name == D" *]
# hold of the crossings' data inputs, not sampled while scan_en is 1
set_false_path -hold -from $crossing_starts -to $data_inputs

