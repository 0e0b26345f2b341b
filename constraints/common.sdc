# Environment shared by every mode

# input drivers, clocks included
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# output loads
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {net_*} -filter "direction == output"]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, which every corner reuses, so
# their delays carry 10% instead of 5%, and their setup checks 10% more.
set srams [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

# slew limit
# The SRAM Liberty limits the address and mask pins to 0.04 ns, which no kit
# cell meets even unloaded at the slow corner, and the timer cannot put a limit
# on single pins. The design is held to the kit's own 1.5 ns here, and the
# layout flow holds those SRAM pins to 0.4 ns through its run-time copy of the
# SRAM Liberty. A design-wide 0.4 ns took 36,000 repair buffers.
set_max_transition 1.5 [current_design]
