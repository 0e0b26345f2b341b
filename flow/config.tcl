# Layout settings by stage

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set cell_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set sram_gds [glob $sram_dir/gds/sky130_sram_*kbyte_1rw1r_32x*_8.gds]
set klayout_tech $platform_dir/sky130hd.lyt
set rc_rules $platform_dir/rcx_patterns.rules

# extraction of the sign-off corners
# The kit's rule decks by corner, and its via resistances, which the
# layout's technology LEF leaves at the platform's values.
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
array set corner_rules {slow max typical nom fast min}
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# The macro views are run-time copies in the build folder, because the
# kit's 40 ps slew limit on the address and mask pins stops repair at the
# slow corner and the LEFs carry no antenna gate area. The copies hold those
# pins and the chip selects to 0.4 ns instead.
set build_dir build/utr
set macro_lefs [glob $build_dir/views/sky130_sram_*.lef]
set macro_libs [glob $build_dir/views/sky130_sram_*.lib]

# The cell LEF is a run-time copy too, with the mcon that the platform's
# copy leaves out of one landing of some set, reset and clock pins.
set cell_lef $build_dir/views/sky130_fd_sc_hd_merged.lef

# read views, at the slow corner alone or at both
# The SRAMs have a typical view only, which both corners take.
proc read_views {{corners slow}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  if {$corners eq "slow"} {
    read_liberty $::slow_lib
    foreach lib $::macro_libs {
      read_liberty $lib
    }
    return
  }
  if {$corners eq "all"} {
    define_corners slow typical fast
    read_liberty -corner typical $::typical_lib
    foreach lib $::macro_libs {
      read_liberty -corner typical $lib
    }
  } else {
    define_corners slow fast
  }
  read_liberty -corner slow $::slow_lib
  read_liberty -corner fast $::fast_lib
  foreach lib $::macro_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

# parasitics of every corner, extracted from the routed layout as sign-off does
proc read_corner_parasitics {prefix} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# constraints of the mode
# They hold the design to the kit's 1.5 ns slew limit. The SRAM address,
# mask and chip select pins keep 0.4 ns from their Liberty copy, so repair
# buffers only the nets into them.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
}

# shift paths into hold repair
# The functional constraints hold scan_en low, which leaves the scan data pins
# untimed. Left free from the clock trees on, the short hops of the chains
# get hold repair, which shift mode needs.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

set clock_ports {clk_dsp clk_cnv clk_host scan_clk}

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
set die_width 3234.0
set die_height 2156.0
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
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# clock trees
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew 0.3
set hold_margin 0.1

# Leaves of these clocks that start more than the goal ahead of the latest
# sink are delayed on the routed layout. The goal keeps 0.05 ns of the
# specification's 0.6 ns for the later repair rounds' reroutes.
set balanced_clocks {clk_dsp clk_cnv}
set clock_skew_goal 0.55

# margins of the repair on the routed layout
# Its timing matched sign-off's within 1 ps on the same parasitics
# (route-7), so the margins only cover the wires that the repair itself adds.
set eco_hold_margin 0.05
set eco_setup_margin 0.05
set eco_slew_margin 10
set eco_cap_margin 10

# placement
set place_density 0.62
set tie_cell {sky130_fd_sc_hd__conb_1}

# scan
set scan_chains_dsp 12
set scan_chains_cnv 1
set scan_chains_host 1
set scan_chain_limit 3000
set scan_output_gate sky130_fd_sc_hd__and2_4
set scan_enable_buffer sky130_fd_sc_hd__buf_8

# utilization as the plan defines it
# Cells and taps, fill excluded, over the core less the macros, their halos
# and the channels. The pin registers are fenced in the channels, so they
# are counted with them and not with the cells.
proc report_utilization {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set fenced_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + ([$master getWidth] / double($dbu) + 2 * $macro_halo) \
        * ([$master getHeight] / double($dbu) + 2 * $macro_halo)}]
    } elseif {[$master isFiller]} {
      continue
    } elseif {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL"} {
      set fenced_area [expr {$fenced_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set channel_area 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set channel_area [expr {$channel_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set channel_area [expr {$channel_area + [$box getDX] * double([$box getDY]) / $dbu / $dbu}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set free_area [expr {$core_area - $macro_area - $channel_area}]
  puts [format "utilization: cells and taps %.0f um2 outside the fences, %.0f um2 fenced" $cell_area $fenced_area]
  puts [format "utilization: core %.0f um2, macros with halos %.0f um2, channels %.0f um2" \
    $core_area $macro_area $channel_area]
  puts [format "utilization: %.1f %% of the free core of %.0f um2" [expr {100.0 * $cell_area / $free_area}] $free_area]
}

# timing, limits and area of a stage, at both corners
proc report_stage {stage} {
  global build_dir
  report_design_area
  report_tns -max
  report_wns -max
  report_worst_slack -max
  report_tns -min
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/${stage}_timing.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_drv.rpt
  report_clock_min_period
}

# Steps that the router runs with commands of its own stand in the hook
# folder that FLOW_HOOKS names, so these scripts keep to OpenROAD's commands.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    error "FLOW_HOOKS is not set, so hook $name cannot run"
  }
  uplevel #0 [list source [file join $::env(FLOW_HOOKS) $name.tcl]]
}
