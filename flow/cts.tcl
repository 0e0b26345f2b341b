# Clock trees of utr

source flow/config.tcl
read_views both
read_db $build_dir/placed.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan_clk as a clock of its own
# The functional constraints leave it out. As a clock here, its net from the
# west edge to the two controllers and the host clock mux is buffered as a
# clock net while the trees are built.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

source flow/scan_common.tcl
source flow/clock_pads.tcl

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins off the tree builder
# The builder would give the SRAMs a tree of their own and clock them well
# before the registers around them. Each clock pin is taken off here and
# put back after the trees, beside the leaf of the nearest register that
# shared its clock net, so the SRAM is clocked with its own pin registers.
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

# clk_dsp trunk
# The builder's own clk_dsp tree strung 17 to 19 buffer levels after the
# controller (route-12). This script lays the upper part itself: a chain of
# clkinv_16 from the controller to a hub in the middle of the registers,
# and from the hub one chain to each of 64 taps, each on the shortest way
# round the macros. Every register is taken by the tap nearest it on that
# way, and every clock gate is placed at its registers, copied where they
# fall to several taps. The builder then works only below the taps and the
# gates, and delay cells ahead of early taps and gates balance the whole.
#
# At ss a clkinv_16 stage over 0.8 mm of met3 or met4 took about 0.25 ns
# and a clkbuf_16 stage over 1 mm about 0.45 ns, so the trunk is laid with
# inverters up to 0.9 mm apart.
set trunk_inverter sky130_fd_sc_hd__clkinv_16
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_step 900.0
set trunk_grid 20.0
set tap_levels 6
set hub_fanout 4
set gate_copy_least 3
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8

set dsp_mux [$block findInst u_occ_dsp.u_scan_mux.u_cell]
set dsp_root [[$dsp_mux findITerm X] getNet]
set dsp_sinks {}
foreach iterm [$dsp_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend dsp_sinks $iterm
  }
}
puts "cts: [llength $dsp_sinks] clk_dsp clock pins on [$dsp_root getName]"

# clk_cnv, clk_host and scan_clk trees, with clk_dsp's pins taken off
# These clocks stay with the builder as before. It balances gated branches
# only when it starts from the clock's source, so they are built first,
# with a bound on skew; without -max_skew the builder spends skew on data
# paths. The upper levels get no wide spacing rule: global routing
# overflowed in the strip above the north band, where clock nets with that
# rule held most of the horizontal tracks.
foreach iterm $dsp_sinks {
  $iterm disconnect
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr none

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# grid of the core with the macros blocked
set core [$block getCoreArea]
set grid_x0 [expr {[$core xMin] / double($dbu)}]
set grid_y0 [expr {[$core yMin] / double($dbu)}]
set grid_nx [expr {int(([$core xMax] - [$core xMin]) / double($dbu) / $trunk_grid)}]
set grid_ny [expr {int(([$core yMax] - [$core yMin]) / double($dbu) / $trunk_grid)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}
set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fence_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc grid_point {index} {
  global grid_x0 grid_y0 grid_nx trunk_grid
  return [list [expr {$grid_x0 + ($index % $grid_nx + 0.5) * $trunk_grid}] \
    [expr {$grid_y0 + ($index / $grid_nx + 0.5) * $trunk_grid}]]
}

set grid_free {}
for {set index 0} {$index < $grid_nx * $grid_ny} {incr index} {
  lappend grid_free [expr {![in_boxes {*}[grid_point $index] $macro_boxes]}]
}

# the free grid cell nearest a point in microns
proc grid_cell {x y} {
  global grid_x0 grid_y0 grid_nx grid_ny grid_free trunk_grid
  set column [expr {min($grid_nx - 1, max(0, int(($x - $grid_x0) / $trunk_grid)))}]
  set row [expr {min($grid_ny - 1, max(0, int(($y - $grid_y0) / $trunk_grid)))}]
  for {set ring 0} {$ring < 40} {incr ring} {
    for {set dy -$ring} {$dy <= $ring} {incr dy} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set i [expr {$column + $dx}]
        set j [expr {$row + $dy}]
        if {$i >= 0 && $j >= 0 && $i < $grid_nx && $j < $grid_ny && [lindex $grid_free [expr {$i + $j * $grid_nx}]]} {
          return [expr {$i + $j * $grid_nx}]
        }
      }
    }
  }
  error "cts: no free grid cell near $x $y"
}

# Breadth-first search over the free cells from the given ones. Returns the
# parent of each cell on its shortest way back, and the source it reached.
proc grid_search {sources} {
  global grid_nx grid_ny grid_free
  set parent [lrepeat [expr {$grid_nx * $grid_ny}] -1]
  set label $parent
  set queue {}
  set number 0
  foreach source $sources {
    if {[lindex $label $source] < 0} {
      lset label $source $number
      lset parent $source $source
      lappend queue $source
    }
    incr number
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set cell [lindex $queue $head]
    set column [expr {$cell % $grid_nx}]
    set row [expr {$cell / $grid_nx}]
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set i [expr {$column + $dx}]
      set j [expr {$row + $dy}]
      if {$i < 0 || $j < 0 || $i >= $grid_nx || $j >= $grid_ny} {
        continue
      }
      set next [expr {$i + $j * $grid_nx}]
      if {[lindex $label $next] >= 0 || ![lindex $grid_free $next]} {
        continue
      }
      lset label $next [lindex $label $cell]
      lset parent $next $cell
      lappend queue $next
    }
  }
  return [list $parent $label]
}

# the way from a cell back to the search's source
proc grid_way {parent cell} {
  set way [list $cell]
  while {[lindex $parent $cell] != $cell} {
    set cell [lindex $parent $cell]
    if {$cell < 0} {
      error "cts: grid cell cut off from the trunk"
    }
    lappend way $cell
  }
  return $way
}

# registers by place, each with the clock gate it sits behind
# Gates are placed after the taps, by their registers, so the taps follow
# the registers alone.
set register_places {}
foreach iterm $dsp_sinks {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [pin_centre $load] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        lappend register_places [list $x $y $load [grid_cell $x $y] $inst]
      }
    }
  } else {
    lassign [pin_centre $iterm] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    lappend register_places [list $x $y $iterm [grid_cell $x $y] ""]
  }
}

# Halve the registers on the longer side of their box, $tap_levels times.
proc halve {items levels} {
  if {$levels == 0 || [llength $items] < 2} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
    [halve [lrange $sorted $half end] [expr {$levels - 1}]]]
}

# taps at the median of their registers
# Each register is then taken by the tap nearest to it on the way round the
# macros, twice over, so that no tap reaches across a macro.
set groups [halve $register_places $tap_levels]
for {set pass 0} {$pass < 3} {incr pass} {
  set tap_cells {}
  foreach group $groups {
    lappend tap_cells [grid_cell [median [lmap item $group {lindex $item 0}]] [median [lmap item $group {lindex $item 1}]]]
  }
  if {$pass == 2} {
    break
  }
  lassign [grid_search $tap_cells] parent label
  set regrouped [lrepeat [llength $tap_cells] {}]
  foreach item $register_places {
    set number [lindex $label [lindex $item 3]]
    lset regrouped $number [concat [lindex $regrouped $number] [list $item]]
  }
  set groups [lmap group $regrouped {if {[llength $group] == 0} continue; set group}]
}
puts "cts: [llength $groups] clk_dsp taps, [join [lmap group $groups {llength $group}] { }] registers"

# hub at the middle of the taps, and the shortest ways from it
set tap_xs [lsort -real [lmap cell $tap_cells {lindex [grid_point $cell] 0}]]
set tap_ys [lsort -real [lmap cell $tap_cells {lindex [grid_point $cell] 1}]]
set hub_cell [grid_cell [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2}] [expr {([lindex $tap_ys 0] + [lindex $tap_ys end]) / 2}]]
lassign [grid_search [list $hub_cell]] hub_parent hub_label
puts "cts: clk_dsp hub at [grid_point $hub_cell]"

# one trunk cell, a buffer or an inverter
proc trunk_stage {name master input_net x y} {
  global block dbu trunk_nets
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend trunk_nets $net
  return $net
}

# A chain of inverters along a grid way, an even number of them, the first
# at its start and the last at its end, none more than $trunk_step apart.
# Each is stepped out of the fences along the way. Returns the last one's
# net.
proc trunk_pairs {way} {
  global trunk_grid trunk_step
  return [expr {max(1, int(ceil((([llength $way] - 1) * $trunk_grid / $trunk_step + 1) / 2.0)))}]
}

proc trunk_chain {name input_net way pairs} {
  global trunk_grid trunk_inverter fence_boxes
  set last [expr {[llength $way] - 1}]
  set spans [expr {2 * $pairs - 1}]
  set net $input_net
  for {set stage 0} {$stage <= $spans} {incr stage} {
    set index [expr {int(round(double($last) * $stage / $spans))}]
    set step [expr {$stage * 2 <= $spans ? 1 : -1}]
    while {[in_boxes {*}[grid_point [lindex $way $index]] $fence_boxes] && $index + $step >= 0 && $index + $step <= $last} {
      incr index $step
    }
    set net [trunk_stage ${name}_$stage $trunk_inverter $net {*}[grid_point [lindex $way $index]]]
  }
  return $net
}

# controller to hub
lassign [$dsp_mux getLocation] x y
set root_cell [grid_cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
set way [grid_way $hub_parent $root_cell]
set hub_net [trunk_chain clk_dsp_trunk $dsp_root $way [trunk_pairs $way]]

# Every branch gets as many inverters as the longest. The layout tool times
# a clkinv_16 stage 0.1 to 0.3 ns slower than sign-off does (0.26 against
# 0.16 ns, build 80d7eef), while both agree on buffers and delay cells, so
# taps balanced across branches of unlike depth came out up to 1.3 ns apart
# at sign-off.
set branch_pairs 1
foreach cell $tap_cells {
  set branch_pairs [expr {max($branch_pairs, [trunk_pairs [grid_way $hub_parent $cell]])}]
}

# Buffers at the hub, each driving a few branches. The first inverters of
# 64 branches on one net would load it with about 2.4 pF.
lassign [grid_point $hub_cell] hub_x hub_y
set hub_nets {}
for {set index 0} {$index < [llength $groups]} {incr index $hub_fanout} {
  lappend hub_nets [trunk_stage clk_dsp_hub_[expr {$index / $hub_fanout}] $trunk_buffer $hub_net $hub_x $hub_y]
}

# Hub to each tap. At its end a branch drives two tap buffers, one for the
# free registers and one for the clock gates, which are padded apart.
set leaf_nets {}
set gate_tap_nets {}
set number 0
foreach group $groups cell $tap_cells {
  set branch [trunk_chain clk_dsp_branch_$number [lindex $hub_nets [expr {$number / $hub_fanout}]] \
    [lreverse [grid_way $hub_parent $cell]] $branch_pairs]
  lassign [grid_point $cell] x y
  set free {}
  array unset behind
  foreach item $group {
    set gate [lindex $item 4]
    if {$gate eq ""} {
      lappend free [lindex $item 2]
    } else {
      lappend behind($gate) $item
    }
  }
  if {[llength $free] > 0} {
    set net [trunk_stage clk_dsp_tap_$number $trunk_buffer $branch $x $y]
    foreach iterm $free {
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaf_nets $net
  }
  if {[array size behind] > 0} {
    set net [trunk_stage clk_dsp_gates_$number $trunk_buffer $branch $x $y]
    foreach gate [array names behind] {
      lappend gate_places($gate) [list $net $behind($gate)]
    }
    lappend leaf_nets $net
    lappend gate_tap_nets $net
  }
  incr number
}
set trunk_nets [lmap net $trunk_nets {if {$net in $leaf_nets} continue; set net}]

# Each clock gate on the tap of most of its registers, at their median. A
# gate whose registers fall to several taps is copied for each other tap,
# with the same enables, and takes the registers there.
set copies 0
foreach gate [array names gate_places] {
  set places [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $gate_places($gate)]

  # A few registers on a tap of their own go to the gate or copy nearest them.
  set kept [lmap place $places {if {[llength [lindex $place 1]] < $gate_copy_least && $place ne [lindex $places 0]} continue; set place}]
  foreach place $places {
    if {$place in $kept} {
      continue
    }
    foreach item [lindex $place 1] {
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $kept]} {incr index} {
        set other [lindex [lindex $kept $index] 1 0]
        set distance [expr {abs([lindex $other 0] - [lindex $item 0]) + abs([lindex $other 1] - [lindex $item 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset kept $best 1 [concat [lindex $kept $best 1] [list $item]]
    }
  }
  set places $kept
  set number 0
  foreach place $places {
    lassign $place tap_net items
    if {$number == 0} {
      set inst $gate
      set gated [[$gate findITerm GCLK] getNet]
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$number"]
      foreach pin {GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy_$number"]
      [$inst findITerm GCLK] connect $gated
      foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $gated
      }
      incr copies
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $tap_net
    $inst setLocation [expr {int([median [lmap item $items {lindex $item 0}]] * $dbu)}] \
      [expr {int([median [lmap item $items {lindex $item 1}]] * $dbu)}]
    $inst setPlacementStatus PLACED
    incr number
  }
}
puts "cts: [array size gate_places] clk_dsp clock gates at the median of their registers, $copies copies"

# gate taps left with no gate
foreach net $leaf_nets {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[net_driver $net] getInst]
    odb::dbNet_destroy $net
    set leaf_nets [lsearch -all -inline -exact -not $leaf_nets $net]
  }
}

puts "cts: [llength $trunk_nets] clk_dsp trunk nets, [llength $leaf_nets] tap nets"

# Double spacing on the trunk, at the layers' own width. A trunk stage's
# delay follows its load, about 0.65 ns/pF for a clkinv_16, while the wire's
# own RC over 1 mm of met3 is about 12 ps, so a wider wire would only add
# capacitance.
create_ndr -name clock_trunk -spacing [list met3:met4 *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# legal places for the gates and trunk buffers
detailed_placement

# nets behind the clock gates of a net, which the builder treats only if listed
proc gated_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend nets $gated {*}[gated_nets $gated]
    }
  }
  return $nets
}

# clk_dsp trees below the taps and behind each clock gate
set tree_nets {}
foreach net $leaf_nets {
  lappend tree_nets $net {*}[gated_nets $net]
}
puts "cts: clk_dsp trees on [llength $tree_nets] nets"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -apply_ndr none -clk_nets [lmap net $tree_nets {$net getName}]

# SRAM clock pins beside the leaves of their registers
# Each pin gets a buffer of its own, driven from the net that drives the
# leaf buffer of its nearest pin register, so the pin is clocked at the
# same level as those registers and its load is driven by a cell sized for
# it.
set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
set number 0
foreach item $sram_clock_pins {
  lassign $item iterm register
  set leaf [[$register findITerm CLK] getNet]
  set driver [[net_driver $leaf] getInst]
  set parent [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_master clk_sram_$number]
  set net [odb::dbNet_create $block clk_sram_$number]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $iterm connect $net
  lassign [pin_centre $iterm] x y
  lassign [grid_point [grid_cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]] x y
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  incr number
}
puts "cts: $number SRAM clock pins behind buffers of their own"

# taps and clock gates balanced on the placement's estimate
set_propagated_clock [all_clocks]
balance_clock_taps $leaf_nets -placement

# scan_clk into the clk_cnv controller and the host clock mux, delayed
# In shift, scan_clk clocks every register through the three muxes, and
# sign-off holds the port registers within 1.2 ns of the mean arrival,
# which the clk_dsp registers set. The clk_cnv and clk_host trees are about
# 2 ns shorter than clk_dsp's, so their scan inputs are padded until each
# mux's scan arrival plus the mean delay of its own tree matches clk_dsp's.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc domain_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    if {![string match u_occ_* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set dsp_pins {}
foreach net $leaf_nets {
  lappend dsp_pins {*}[clock_pins_below $net]
}
array set scan_muxes {
  clk_dsp u_occ_dsp.u_scan_mux.u_cell
  clk_cnv u_occ_cnv.u_scan_mux.u_cell
  clk_host u_host_clock_mux.u_cell
}
for {set round 1} {$round <= $pad_rounds} {incr round} {
  estimate_parasitics -placement
  foreach clock {clk_dsp clk_cnv clk_host} {
    set mux $scan_muxes($clock)
    set pins [expr {$clock eq "clk_dsp" ? $dsp_pins : [domain_pins $clock]}]
    set tree [expr {[mean_arrival $pins] - [get_property [get_pins $mux/X] arrival_max_rise]}]
    set shift($clock) [expr {[get_property [get_pins $mux/A1] arrival_max_rise] + $tree}]
  }
  set padded 0
  foreach clock {clk_cnv clk_host} {
    set lag [expr {$shift(clk_dsp) - $shift($clock)}]
    puts [format "cts: shift round %d, scan_clk to the %s registers %.3f ns, %.3f ns before clk_dsp's" \
      $round $clock $shift($clock) $lag]
    set mux [$block findInst $scan_muxes($clock)]
    incr padded [pad [get_pins $scan_muxes($clock)/A1] $mux $lag]
  }
  if {$padded == 0} {
    break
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
