# Clock trees of utr

source flow/config.tcl
read_views both
read_db $build_dir/placed.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
# Trunks priced on met3 and met4
# The builder prices clock trunks on the clock layers. With met2 among them,
# it priced trunk wire at the resistance of met2, 5.7 times that of met3 and
# met4, where the routed trunks lie, and built deeper trees than the routes
# need. The router still gives clock nets met2 as well.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan_clk as a clock of its own
# The functional constraints leave it out. As a clock here, its net from the
# west edge to the two controllers and the host clock mux is buffered as a
# clock net while the trees are built.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

proc is_register {inst} {
  return [regexp {__s?e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins off the tree builder
# The builder would give the SRAMs a tree of their own and clock them well
# before the registers around them. Each clock pin is taken off here and hung
# after the tree on the leaf net of the nearest register that shared its
# clock net, so the SRAM is clocked with its own pin registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    lassign [pin_centre $iterm] pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {![is_register $other_inst]} {
        continue
      }
      lassign [pin_centre $other] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $other_inst
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      puts "cts: [$inst getName]/$pin shares its net with no register and stays on the tree"
      continue
    }
    $iterm disconnect
    lappend sram_clock_pins [list $iterm $nearest]
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree builder"

# controller sequencers off the tree builder
# Each controller's sequencer flops and pulse gate sit on the PLL clock's
# port net, next to the pin. Left on it, they were balanced against the whole
# tree, 9 ns late behind a chain of delay buffers, while the pulse gate's
# enable is timed against the early PLL clock. They are taken off here and
# put back on the port net after the tree, which then drives only the
# controller's mux.
set sequencer_pins {}
foreach port {clk_dsp clk_cnv} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[is_register [$iterm getInst]] || [string match *__sdlclkp_* $master_name]} {
      $iterm disconnect
      lappend sequencer_pins [list $iterm $net]
    }
  }
}
puts "cts: [llength $sequencer_pins] controller sequencer clock pins taken off the tree builder"

# clock trees, with a bound on skew
# Without -max_skew the builder spends skew on data paths. 0.3 ns keeps
# every register within the port budgets' 300 ps of the mean arrival. The
# upper levels get no wide spacing rule: global routing overflowed in the
# strip above the north band, where clock nets with that rule held most of
# the horizontal tracks.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr none

# SRAM clock pins onto the register trees
# The builder sized each leaf for its registers alone. A leaf that takes an
# SRAM clock pin as well gets the largest clock buffer, since the pin's load
# and wire left its registers at up to 157 ps of clock slew at tt against
# 150 ps.
set largest_clock_buffer [[ord::get_db] findMaster [lindex $clock_buffers end]]
foreach item $sram_clock_pins {
  lassign $item iterm register
  set leaf [[$register findITerm CLK] getNet]
  $iterm connect $leaf
  foreach driver [$leaf getITerms] {
    set master_name [[[$driver getInst] getMaster] getName]
    if {[$driver isOutputSignal] && $master_name in $clock_buffers
        && $master_name ne [$largest_clock_buffer getName]} {
      [$driver getInst] swapMaster $largest_clock_buffer
      puts "cts: [[$driver getInst] getName] from $master_name to [$largest_clock_buffer getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# scan chains in the order of the tree
source flow/scan_reorder.tcl

# controller sequencers back on their port nets, behind a buffer of their own
# A clock of a few registers with no cell between pin and registers, and
# the slow edge of the port net, are what sign-off's clock check refused.
set sequencer_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
foreach port {clk_dsp clk_cnv} {
  set port_net [[$block findBTerm $port] getNet]
  set sequencer_net [odb::dbNet_create $block "${port}_sequencer"]
  set buffer [odb::dbInst_create $block $sequencer_buffer "${port}_sequencer_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $sequencer_net
  set sum_x 0
  set sum_y 0
  set count 0
  foreach item $sequencer_pins {
    lassign $item iterm net
    if {[$net getName] ne [$port_net getName]} {
      continue
    }
    $iterm connect $sequencer_net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  puts "cts: $count controller sequencer clock pins of $port behind [$buffer getName]"
}

# clocks that got no tree
# The builder may leave a clock with few loads unbuffered.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach port {clk_dsp clk_cnv clk_host scan_clk} {
  set net [[$block findBTerm $port] getNet]
  puts "cts: $port drives [llength [$net getITerms]] pins"
}
report_clock_skew -setup
report_clock_skew -hold

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints
free_scan_enable
set_propagated_clock [all_clocks]

# setup and hold at both corners
set_placement_padding -masters $tie_cell -left 1 -right 1
estimate_parasitics -placement
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

report_utilization
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_stage cts

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
