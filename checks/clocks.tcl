# Clock tree check of one mode at one corner

set script_dir [file dirname [info script]]
source [file join $script_dir chains.tcl]

# inputs
set def_file $::env(CHECK_DEF)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# the specification's limits, for the two fast clocks in func and capture at the slow corner
set skew_limit 0.6
set insertion_limit 4.5
set judged_clocks {clk_dsp clk_cnv}
set judged_modes {func capture}
set judged_corner ss

# a net of the tree may drive this many sinks at most
set fanout_limit 100

set failures {}
proc item {name ok detail} {
  global failures
  if {$ok} {
    puts [format "  pass  %-22s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-22s %s" $name $detail]
    lappend failures $name
  }
}

proc finish {} {
  global failures mode corner
  if {[llength $failures] == 0} {
    puts "CLOCKS $mode $corner PASS"
    exit 0
  }
  puts "CLOCKS $mode $corner FAIL ([join [lsort -unique $failures] {, }])"
  exit 1
}

# views of the corner
set kit $::env(PDK_ROOT)/sky130A/libs.ref
array set cell_libs {
  ss sky130_fd_sc_hd__ss_100C_1v60.lib
  ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
puts "clocks: mode $mode, corner $corner, layout $def_file"
foreach file [list $def_file $sdc_file] {
  if {![file readable $file]} {
    item inputs 0 "cannot read $file"
    finish
  }
}
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [glob $kit/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef] {
  read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/$cell_libs($corner)
foreach lib [glob $kit/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics: extracted for a routed layout, estimated from placement before routing
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    set routed 1
    break
  }
}
if {$spef_file ne ""} {
  if {![file readable $spef_file]} {
    item parasitics 0 "cannot read $spef_file"
    finish
  }
  puts "clocks: parasitics from $spef_file"
  read_spef $spef_file
} elseif {$routed} {
  item parasitics 0 "the layout is routed and no extracted parasitics were given"
  finish
} else {
  puts "clocks: parasitics estimated from placement"
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}

# the tree below each controller
# Walks forward from the controller's output through repeaters and clock
# gates, counting the repeaters, the sinks and the largest fanout.
proc walk_tree {net} {
  global tree_buffers tree_sinks tree_fanout tree_gates tree_pins
  if {![valid_net $net]} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    lappend tree_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_repeater $master] && $pin eq "A"} {
      incr tree_buffers
      walk_tree [output_net $inst]
    } elseif {[regexp {__s?dlclkp_} $master] && $pin eq "CLK"} {
      incr tree_gates
      walk_tree [output_net $inst]
    } else {
      incr tree_sinks
    }
  }
  set tree_fanout [expr {max($tree_fanout, $loads)}]
}

puts "clocks: trees"

# every pin of the controllers and the host clock mux
set tree_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_occ_dsp|u_occ_cnv|u_host_clock_mux)[./]} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend tree_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
array set roots {
  clk_dsp u_occ_dsp.u_scan_mux.u_cell
  clk_cnv u_occ_cnv.u_scan_mux.u_cell
  clk_host u_host_clock_mux.u_cell
}
foreach clock {clk_dsp clk_cnv clk_host} {
  set inst [$block findInst $roots($clock)]
  if {$inst eq "" || $inst eq "NULL"} {
    item tree_$clock 0 "no instance $roots($clock)"
    continue
  }
  set tree_buffers 0
  set tree_sinks 0
  set tree_fanout 0
  set tree_gates 0
  walk_tree [output_net $inst]
  set built [expr {$tree_buffers > 0 && $tree_fanout <= $fanout_limit}]
  item tree_$clock $built [format "%d sinks, %d clock gates, %d buffers, largest fanout %d (a built tree has buffers and no fanout over %d)" \
    $tree_sinks $tree_gates $tree_buffers $tree_fanout $fanout_limit]
}

# clock arrival at each register of the domain
# The controllers' own flops run on the PLL clock ahead of the controller,
# and the clock gates are no sinks, so both are left out.
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    if {[string match u_occ_* $name]} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {dlclkp} $cell]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
      continue
    }
    lappend arrivals [list $late $name]
  }

  # SRAM clock pins of the domain, balanced with the registers around them
  global block
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {clk0 clk1} {
      set pin [sta::find_pin "[$inst getName]/$port"]
      if {$pin eq "" || $pin eq "NULL"} {
        continue
      }
      if {$clock ni [lmap other [get_property $pin clocks] {get_name $other}]} {
        continue
      }
      set late [get_property $pin arrival_max_rise]
      if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
        continue
      }
      lappend arrivals [list $late [get_full_name $pin]]
    }
  }
  return [lsort -real -index 0 $arrivals]
}

if {$mode in $judged_modes && $corner eq $judged_corner} {
  puts "clocks: skew and insertion delay"
  foreach clock $judged_clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      item skew_$clock 0 "the $mode constraints define no clock $clock"
      continue
    }
    set arrivals [sink_arrivals $clock]
    if {[llength $arrivals] == 0} {
      item skew_$clock 0 "no register is clocked by $clock"
      continue
    }
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + [lindex $arrival 0]}]
    }
    puts [format "        %s: %d registers and SRAM clock pins, arrival %.3f to %.3f ns, mean %.3f ns" \
      $clock [llength $arrivals] $earliest $latest [expr {$sum / [llength $arrivals]}]]
    puts "        earliest $earliest_pin"
    puts "        latest   $latest_pin"
    item skew_$clock [expr {$skew <= $skew_limit}] [format "%.3f ns (at most %.1f)" $skew $skew_limit]
    item insertion_$clock [expr {$latest <= $insertion_limit}] [format "%.3f ns from the clock pin (at most %.1f)" $latest $insertion_limit]
  }
}

# clock-path slew against the constraints' own limit
# The limit is read from the constraint files' set_max_transition -clock_path
# lines, and every pin on a clock net is measured at this corner.
proc sdc_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {line name} [regexp -all -inline {source\s+\[file join \$constraints_dir (\S+)\]} $text] {
    set other [file join [file dirname $file] $name]
    if {[file readable $other]} {
      append text \n [sdc_text $other]
    }
  }
  return $text
}
set limit ""
foreach line [split [sdc_text $sdc_file] \n] {
  if {[regexp {^\s*set_max_transition\s+.*-clock_path} $line] && [regexp {\s([0-9.]+)\s} " $line " -> value]} {
    set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
  }
}
puts "clocks: clock-path slew"
set worst 0.0
set worst_pin ""
set over 0
set clock_pins [lsort -unique $tree_pins]
foreach name $clock_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} {
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} {
    incr over
  }
}
if {$limit eq ""} {
  puts [format "        %d clock pins, worst slew %.3f ns at %s" [llength $clock_pins] $worst $worst_pin]
  puts "        the $mode constraints set no clock-path slew limit, so slew is reported and not judged"
} else {
  item clock_slew [expr {$over == 0}] [format "%d of %d clock pins over %.3f ns, worst %.3f ns at %s" \
    $over [llength $clock_pins] $limit $worst $worst_pin]
}

finish
