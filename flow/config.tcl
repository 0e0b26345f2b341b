# Layout settings by stage

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The macro views are run-time copies in the build folder, because the
# kit's 40 ps slew limit on the address pins stops repair at the slow corner
# and the LEFs carry no antenna gate area.
set build_dir build/utr
set macro_lefs [glob $build_dir/views/sky130_sram_*.lef]
set macro_libs [glob $build_dir/views/sky130_sram_*.lib]

# read views and netlist
proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_liberty $::slow_lib
  foreach lib $::macro_libs {
    read_liberty $lib
  }
}

# cells the layout must not use
set dont_use_cells {
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow*
  sky130_fd_sc_hd__*_0
  sky130_fd_sc_hd__ebuf*
  sky130_fd_sc_hd__einv*
  sky130_fd_sc_hd__macro_sparecell
}

# floorplan
set die_width 3180.0
set die_height 2120.0
set site unithd
set site_width 0.46
set row_height 2.72
set core_margin 15.0
set channel 60.0
set east_channel 45.0
set macro_halo 2.0
set manufacturing_grid 0.005

# SRAM top edges that routed sit this far above a multiple of the grid step
set sram_top_step 6.9
set sram_top_offset 0.8

# power
set power_net VPWR
set ground_net VGND
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# pins
set pin_hor_layer met3
set pin_ver_layer met2

# routing
set min_routing_layer met1
set max_routing_layer met4

# placement
set place_density 0.62
set tie_cell {sky130_fd_sc_hd__conb_1}

# scan
set scan_chains_dsp 6
set scan_chains_cnv 1
set scan_chains_host 1
set scan_chain_limit 3000
set scan_output_gate sky130_fd_sc_hd__and2_4
set scan_enable_buffer sky130_fd_sc_hd__buf_8
