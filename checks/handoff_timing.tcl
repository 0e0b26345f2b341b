# Port slack of the block, flat or as a top's instance

set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set role $::env(CHECK_ROLE)
set output $::env(CHECK_OUTPUT)
set cell_lib $::env(CHECK_CELL_LIB)
set sram_libs [glob $::env(CHECK_SRAM_VIEWS)/sky130_sram_*.lib]
puts "handoff timing: $role, $mode mode at $corner"

# ports of the block's netlist
set file [open $handoff_dir/utr.v]
set header ""
while {[gets $file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
  append header $line "\n"
}
close $file
set port_decls [regexp -all -inline {\m(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $header]
if {![llength $port_decls]} {
  error "no port declarations in $handoff_dir/utr.v"
}

# flat: the block's netlist, its parasitics and its own constraints
if {$role eq "flat"} {
  read_liberty $cell_lib
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_verilog $handoff_dir/utr.v
  link_design utr
  read_spef $handoff_dir/utr_$corner.spef
  report_parasitic_annotation -report_unannotated > $output.annotation
  set file [open $output.annotation]
  set annotation [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no annotation summary in $output.annotation"
  }
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

  # drivers without parasitics that have loads
  # Unused outputs and tie cells whose pin meets the load pin have no wires.
  set loaded {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  puts "handoff timing: $unannotated unannotated drivers, [llength $loaded] of them with loads, and $partial partially annotated"
  if {[llength $loaded] || $partial} {
    puts "handoff timing: loaded drivers without parasitics: [lrange $loaded 0 9]"
    puts "handoff timing: parasitics FAIL"
  }
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

# top: one instance of the timing model, wired port to port
# The model carries the block's own derates, so the top's 5% reach only
# the drivers at its ports.
if {$role eq "top"} {
  set top_netlist [file rootname $output].v
  set file [open $top_netlist w]
  set names {}
  set decls {}
  foreach {match direction msb lsb name} $port_decls {
    lappend names $name
    lappend decls [expr {$msb eq "" ? " $direction $name;" : " $direction \[$msb:$lsb\] $name;"}]
  }
  puts $file "module handoff_top ([join $names {, }]);"
  puts $file [join $decls "\n"]
  puts $file " utr u_utr ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file
  read_liberty $cell_lib
  read_liberty $handoff_dir/utr_${mode}_$corner.lib
  read_verilog $top_netlist
  link_design handoff_top
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -early 1.0 [get_cells u_utr]
  set_timing_derate -late 1.0 [get_cells u_utr]

  # the hand-off constraints with the instance's clock pins as references
  # The timer leaves a port's driver delay out of its arrival as a reference
  # pin, so the budgets count from the block's pin as a top would name it.
  set file [open $handoff_dir/utr_${mode}_$corner.sdc]
  set text [read $file]
  close $file
  regsub -all {\-reference_pin \[get_ports \{([^\}]+)\}\]} $text {-reference_pin [get_pins {u_utr/\1}]} text
  set file [open [file rootname $output].sdc w]
  puts -nonewline $file $text
  close $file
  read_sdc [file rootname $output].sdc
}

# what the timer finds unconstrained, for the comparison
check_setup -verbose > $output.setup

# worst setup and hold slack through each port bit
set file [open $output w]
puts $file "port setup hold"
foreach {match direction msb lsb name} $port_decls {
  set bits [list $name]
  if {$msb ne ""} {
    set bits {}
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  foreach bit $bits {
    set port [get_ports $bit]
    puts $file "$bit [get_property $port slack_max] [get_property $port slack_min]"
  }
}
close $file
report_worst_slack -max
report_worst_slack -min
puts "handoff timing: port slack in $output"
