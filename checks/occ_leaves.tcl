# Leaf clock pins of the three trees

set script_dir [file dirname [info script]]
source [file join $script_dir chains.tcl]

set netlist $::env(CHECK_NETLIST)
set output $::env(CHECK_OUTPUT)
set per_domain 6

# read the netlist on the kit's views
puts "occ leaves: reading $netlist"
if {![file readable $netlist]} {
  puts "occ leaves: cannot read $netlist"
  puts "OCC LEAVES FAIL"
  exit 1
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [glob $kit/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef] {
  read_lef $lef
}
read_verilog $netlist
link_design utr
set block [ord::get_db_block]

proc verilog_name {inst} {
  return "\\[string map {\\ {}} [$inst getName]] "
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Sinks below a net
# Walks forward through repeaters and clock gates and returns
# {instance pin depth gated} for every flop clock pin and SRAM clock pin.
proc tree_sinks {net depth gated} {
  set found {}
  if {![valid_net $net] || $depth > 60} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $master] && $pin eq "CLK"} {
      lappend found [list $inst $pin $depth $gated]
    } elseif {[string match sky130_sram_* $master] && [string match clk* $pin]} {
      lappend found [list $inst $pin $depth $gated]
    } elseif {[is_repeater $master] && $pin eq "A"} {
      lappend found {*}[tree_sinks [output_net $inst] [expr {$depth + 1}] $gated]
    } elseif {[regexp {__s?dlclkp_} $master] && $pin eq "CLK"} {
      lappend found {*}[tree_sinks [output_net $inst] [expr {$depth + 1}] 1]
    }
  }
  return $found
}

# Pick a spread of a list: the first, the last and evenly spaced ones between,
# or the middle one alone
proc spread {items count} {
  set total [llength $items]
  if {$total <= $count} {
    return $items
  }
  if {$count == 1} {
    return [list [lindex $items [expr {$total / 2}]]]
  }
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $items [expr {($index * ($total - 1)) / ($count - 1)}]]
  }
  return $picked
}

# walk each tree from its root and pick the leaves to watch
set roots {
  clk_dsp u_occ_dsp.u_scan_mux.u_cell
  clk_cnv u_occ_cnv.u_scan_mux.u_cell
  clk_host u_host_clock_mux.u_cell
}
set leaves {}
set tree_flops {}
set faults 0
set domain_index 0
foreach {domain root_name} $roots {
  set root [$block findInst $root_name]
  if {$root eq "" || $root eq "NULL"} {
    puts "occ leaves: no root $root_name"
    incr faults
    incr domain_index
    continue
  }
  set sinks [tree_sinks [output_net $root] 0 0]

  # group the sinks: flops on plain branches, flops behind a clock gate, SRAMs
  set plain {}
  set gated {}
  set macros {}
  set deepest {}
  set deepest_level -1
  foreach sink [lsort -index 2 -integer [lsort -command {apply {{a b} {
      string compare [plain_name [lindex $a 0]] [plain_name [lindex $b 0]]}}} $sinks]] {
    lassign $sink inst pin depth is_gated
    if {[lindex $sink 1] ne "CLK"} {
      lappend macros $sink
    } elseif {$is_gated} {
      lappend gated $sink
    } else {
      lappend plain $sink
    }
  }
  puts [format "occ leaves: %-8s %6d flop clock pins on plain branches, %6d behind clock gates, %3d SRAM clock pins" \
    $domain [llength $plain] [llength $gated] [llength $macros]]
  lappend tree_flops [expr {[llength $plain] + [llength $gated]}]
  if {[llength $plain] == 0} {
    puts "occ leaves: $domain has no flop on a plain branch of its tree"
    incr faults
  }

  # plain leaves by depth, from the shallowest to the deepest, then spread by name
  set picked [spread $plain $per_domain]
  lappend picked {*}[spread $gated 2]
  lappend picked {*}[spread $macros 1]
  foreach sink $picked {
    lassign $sink inst pin depth is_gated
    lappend leaves [list $domain_index $is_gated $inst $pin $depth]
    puts [format "occ leaves: %-8s level %2d %s %s.%s" $domain $depth \
      [expr {$is_gated ? "gated" : "plain"}] [plain_name $inst] $pin]
  }
  incr domain_index
}

# flops that no tree reaches, the controllers' own sequencers among them
set flops 0
foreach inst [$block getInsts] {
  if {[is_flop [[$inst getMaster] getName]]} {
    incr flops
  }
}
set reached 0
foreach leaf_count $tree_flops {
  incr reached $leaf_count
}
puts "occ leaves: $flops flops in the netlist, $reached on the three trees"

# write the leaves as a testbench include
set handle [open $output w]
puts $handle "localparam int LEAVES = [llength $leaves];"
set domains {}
set gates {}
set names {}
foreach leaf $leaves {
  lassign $leaf domain_index is_gated inst pin depth
  lappend domains $domain_index
  lappend gates $is_gated
  lappend names "\"[plain_name $inst].$pin\""
}
puts $handle "localparam int LEAF_DOMAIN \[LEAVES\] = '{[join $domains {, }]};"
puts $handle "localparam bit LEAF_GATED \[LEAVES\] = '{[join $gates {, }]};"
puts $handle "localparam string LEAF_NAME \[LEAVES\] = '{[join $names ",\n  "]};"
puts $handle "wire \[LEAVES-1:0\] leaf_clk;"
set index 0
foreach leaf $leaves {
  lassign $leaf domain_index is_gated inst pin depth
  puts $handle "assign leaf_clk\[$index\] = dut.[verilog_name $inst].$pin;"
  incr index
}
close $handle

if {$faults > 0} {
  puts "OCC LEAVES FAIL"
  exit 1
}
puts "occ leaves: [llength $leaves] leaves written to $output"
puts "OCC LEAVES PASS"
