# At-speed capture mode

set constraints_dir [file dirname [info script]]

# clk_dsp, launch and capture pulses through u_occ_dsp
create_clock -name clk_dsp -period 10.0 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.3 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# clk_cnv, launch and capture pulses through u_occ_cnv
create_clock -name clk_cnv -period 16.276 [get_ports clk_cnv]
set_clock_uncertainty -setup 0.5 [get_clocks clk_cnv]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cnv]

# scan_clk, the clk_host flops' capture pulse through u_host_clock_mux
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Hold the test pins at their capture values. Each controller then passes
# its gated PLL clock, the host clock mux passes scan_clk, and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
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

# register port, east edge, whose flops capture on scan_clk here
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 18.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 18.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# bound on every asynchronous path, the clk_dsp period
set async_bound 10.0

# The resets bypass their synchronizers here and reach every flop of their
# domain. The tester holds them high through shift and capture, since a reset
# would clear the chains, so they are constants here.
set_case_analysis 1 [get_ports {rst_dsp_n rst_cnv_n rst_host_n}]

# The capture select arms a controller through its reset pins and is set
# before scan_en falls, so it is bounded and not held.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports {test_cap_sel*}]
# hold of the capture select, static through a capture
set_false_path -hold -from [get_ports {test_cap_sel*}]

# The chains are loaded and unloaded in shift only. During a capture the
# tester holds the scan inputs, so they are bounded and not held.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports {scan_in*}]
# hold of the scan inputs, held by the tester outside shift
set_false_path -hold -from [get_ports {scan_in*}]

# The tester ignores the scan outputs during a capture, so they are bounded
# and not held.
set_max_delay $async_bound -ignore_clock_latency -to [get_ports {scan_out*}]
# hold of the scan outputs, not strobed during a capture
set_false_path -hold -to [get_ports {scan_out*}]

# Paths between domains are not captured at speed: each capture pulses one
# domain only, so the domains are asynchronous here and their crossings keep
# the functional bounds.
source [file join $constraints_dir crossings.sdc]
