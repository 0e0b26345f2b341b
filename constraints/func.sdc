# Functional mode

set constraints_dir [file dirname [info script]]

# clk_dsp, chip PLL through u_occ_dsp
create_clock -name clk_dsp -period 10.0 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.3 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# clk_cnv, AFE PLL through u_occ_cnv
create_clock -name clk_cnv -period 16.276 [get_ports clk_cnv]
set_clock_uncertainty -setup 0.5 [get_clocks clk_cnv]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cnv]

# clk_host, card controller through u_host_clock_mux
create_clock -name clk_host -period 40.0 [get_ports clk_host]
set_clock_uncertainty -setup 1.0 [get_clocks clk_host]
set_clock_uncertainty -hold 0.05 [get_clocks clk_host]

# Hold the test pins at their functional values. Both controllers and the
# host clock mux then pass their functional clock pins, the reset
# synchronizers are in use, and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir common.sdc]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# AFE buses, south edge
set outside [at_mean_arrival clk_cnv]
set_input_delay {*}$outside -max 6.0 [get_ports {afe_rx_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {afe_rx_*}]
set_output_delay {*}$outside -max 6.0 [get_ports {afe_tx_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {afe_tx_*}]

# network streams, north edge
set outside [at_mean_arrival clk_dsp]
set network_inputs [get_ports {net_*} -filter "direction == input"]
set network_outputs [get_ports {net_*} -filter "direction == output"]
set_input_delay {*}$outside -max 5.0 $network_inputs
set_input_delay {*}$outside -min 0.0 $network_inputs
set_output_delay {*}$outside -max 5.0 $network_outputs
set_output_delay {*}$outside -min 0.0 $network_outputs

# register port, east edge
set outside [at_mean_arrival clk_host]
set_input_delay {*}$outside -max 18.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 18.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# bound on every asynchronous path, the clk_dsp period
set async_bound 10.0

# Each reset is asserted asynchronously at its domain's reset synchronizer,
# so its path is bounded to the synchronizer's clear pins and not held. From
# there on the assertion waits for no edge, and the release is timed as
# recovery from the synchronizer and the reset stages.
set resets [get_ports {rst_dsp_n rst_cnv_n rst_host_n}]
set synchronizer_clears [get_pins -of_objects [get_cells -hierarchical -filter "full_name =~ u_*_reset_sync*" *] -filter "lib_pin_name == RESET_B"]
set_max_delay $async_bound -ignore_clock_latency -from $resets -to $synchronizer_clears
# hold of the resets, which no edge samples
set_false_path -hold -from $resets

# The scan inputs reach only the scan data pins at the head of each chain,
# which the functional scan enable ignores, so they are bounded and not held.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports {scan_in*}]
# hold of the scan inputs, held by the tester outside shift
set_false_path -hold -from [get_ports {scan_in*}]

source [file join $constraints_dir crossings.sdc]
