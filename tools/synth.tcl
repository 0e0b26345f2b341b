# Synthesis of utr

# RTL folder, constraints, output folder and threads from the command line
lassign $argv rtl_dir sdc_file out_dir threads

set pdk $env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_dir $pdk/sky130_sram_macros

set_thread_count $threads

# slow cells first, since the first library sets the units; the macros have typical views only
read_liberty $cell_lib
read_liberty [glob $sram_dir/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib]

# wires from the technology
read_lef -tech $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef [glob $sram_dir/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef]

# cells the layout must not get
# Probe and low-power cells need supplies that the block does not have. The
# zero-drive cells cannot drive the macro pins or a channel's length of wire,
# and delay cells are left to hold repair.
set_dont_use {
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow*
  sky130_fd_sc_hd__*_0
  sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__ebuf*
  sky130_fd_sc_hd__einv*
  sky130_fd_sc_hd__macro_sparecell
}

# registers stay as written, with their own polarity, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top utr -library_dir $rtl_dir $rtl_dir/utr.sv
link_design utr

# the constraints use the port budget helper of sign-off
read_sdc -read_dir /opt/signoff $sdc_file

# keep the clock gates that the RTL instantiates
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

synthesize
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist -flat $out_dir/synth.v

# cells and registers of each unit
# Registers carry their unit's instance name. Logic cells of the flat netlist
# have made-up names, so each one is counted with the unit of the nets it
# shares with cells already counted, starting from the registers and macros.
set cells {}
set netlist [open $out_dir/synth.v]
set cell ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(sky130_\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
    set cell [list $master $name]
    set nets {}
    continue
  }
  if {$cell ne "" && [regexp {^\s+\.\w+\((.*)\),?$} $line -> net]} {
    lappend nets [string trim $net]
    continue
  }
  if {$cell ne "" && [regexp {^\s+\);} $line]} {
    lappend cells [list {*}$cell $nets]
    set cell ""
  }
}
close $netlist

set unit_of_net [dict create]
set unit_of_cell [dict create]
foreach item $cells {
  lassign $item master name nets
  set unit [lindex [split $name ./] 0]
  if {[string match u_* $unit] && ([regexp {__s?e?df[a-z]+_[0-9]+$} $master] || [string match sky130_sram_* $master] \
      || [string first . $name] > 0)} {
    dict set unit_of_cell $name $unit
    foreach net $nets {
      if {![dict exists $unit_of_net $net]} {
        dict set unit_of_net $net $unit
      }
    }
  }
}
for {set pass 0} {$pass < 50} {incr pass} {
  set added 0
  foreach item $cells {
    lassign $item master name nets
    if {[dict exists $unit_of_cell $name]} {
      continue
    }
    set votes [dict create]
    foreach net $nets {
      if {[dict exists $unit_of_net $net]} {
        dict incr votes [dict get $unit_of_net $net]
      }
    }
    if {[dict size $votes] == 0} {
      continue
    }
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set unit_of_cell $name $unit
    foreach net $nets {
      if {![dict exists $unit_of_net $net]} {
        dict set unit_of_net $net $unit
      }
    }
    incr added
  }
  if {$added == 0} {
    break
  }
}

set counts [dict create]
foreach item $cells {
  lassign $item master name nets
  set unit [expr {[dict exists $unit_of_cell $name] ? [dict get $unit_of_cell $name] : "top"}]
  dict incr counts "$unit cells"
  if {[regexp {__s?e?df[a-z]+_[0-9]+$} $master]} {
    dict incr counts "$unit registers"
  }
  if {[string match sky130_sram_* $master]} {
    dict incr counts "$unit macros"
  }
}
set units [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
set report [open $out_dir/synth_units.rpt w]
puts $report [format "%-22s %8s %10s %7s" unit cells registers macros]
set totals {0 0 0}
foreach unit $units {
  set row {}
  foreach kind {cells registers macros} {
    lappend row [expr {[dict exists $counts "$unit $kind"] ? [dict get $counts "$unit $kind"] : 0}]
  }
  puts $report [format "%-22s %8d %10d %7d" $unit {*}$row]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
}
puts $report [format "%-22s %8d %10d %7d" total {*}$totals]
close $report
