# Hand-off views of the block

source flow/config.tcl
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# corners by the kit's library names
set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}

# views of one corner alone
# With both corners loaded, the fast timing model takes the slow corner's
# clock tree delays and hides hold misses at the top, so each corner's model
# comes from a session that knows only that corner's library.
proc read_corner {corner} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  read_liberty [set ::${corner}_lib]
  foreach lib $::macro_libs {
    read_liberty $lib
  }
}

# functional constraints without the input drivers
# The timing model counts a port's driving cell into every arc from that
# port, clock ports included, and the top drives the ports with cells of its
# own. The SDC's set_driving_cell lines are skipped while it is read.
proc read_model_constraints {} {
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {}
  set failed [catch {read_sdc constraints/func.sdc} message options]
  rename ::set_driving_cell {}
  rename ::handoff_set_driving_cell ::set_driving_cell
  if {$failed} {
    return -options $options $message
  }
}

# parasitics and timing model of one corner
# The abstract, netlists and GDS come with the slow corner.
proc write_corner_views {corner} {
  global build_dir handoff_dir corner_names rc_rules
  set view utr_[dict get $corner_names $corner]
  read_corner $corner
  read_db $build_dir/final.odb

  # parasitics of the routed wires
  extract_parasitics -ext_model_file $rc_rules
  write_spef $handoff_dir/$view.spef
  read_spef $handoff_dir/$view.spef

  # timing model of the functional mode
  set ::clock_tree_built 1
  read_model_constraints
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name $view -cell_name utr $handoff_dir/$view.lib
  if {$corner ne "slow"} {
    return
  }

  # abstract with the signal pins and the met5 supply pins
  write_abstract_lef $handoff_dir/utr.lef

  # netlists, without and with the supply connections
  write_verilog $handoff_dir/utr.v
  write_verilog -include_pwr_gnd $handoff_dir/utr_pg.v

  # layout
  file copy -force $build_dir/final.gds $handoff_dir/utr.gds
}

# constraints of one mode as the timer reads them on the routed block
# Port budgets refer to the register nearest the mean clock arrival, so the
# mode is read on the extracted wires of both corners.
proc write_mode_constraints {mode} {
  global build_dir handoff_dir corner_names
  read_views both
  read_db $build_dir/final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $handoff_dir/utr_[dict get $corner_names $corner].spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set path $handoff_dir/utr_$mode.sdc
  write_sdc -digits 4 $path

  # driving cells by cell name alone
  # write_sdc names the slow library on each driving cell, which a session
  # of the fast corner alone does not have.
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {set_driving_cell -library \S+} $text set_driving_cell text
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# one corner or one mode a session
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
  if {![dict exists $corner_names $corner]} {
    error "HANDOFF_CORNER is $corner, not one of [dict keys $corner_names]"
  }
  write_corner_views $corner
} elseif {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  if {$mode ni {func shift capture}} {
    error "HANDOFF_MODE is $mode, not one of func, shift or capture"
  }
  write_mode_constraints $mode
} else {
  error "set HANDOFF_CORNER to slow or fast, or HANDOFF_MODE to func, shift or capture"
}
