# Floorplan of utr

source flow/config.tcl
read_views
read_verilog $build_dir/synth.v
link_design utr
read_constraints

# die and core on the site grid
set core_llx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_lly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + floor(($die_width - $core_margin - $core_llx) / $site_width) * $site_width}]
set core_ury [expr {$core_lly + floor(($die_height - $core_margin - $core_lly) / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/make_tracks.tcl

# scan flops replace plain ones before any cell is grouped
source flow/scan_replace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# snap to the site grid
proc snap_x {x} {
  global core_llx site_width
  return [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
}

# Row-aligned bottom nearest the target, at or above the floor, whose top
# edge lies within 0.5 um of the offset above a multiple of the SRAM grid
# step, where SRAM columns routed cleanly.
proc sram_y {target floor height} {
  global core_lly row_height sram_top_step sram_top_offset
  set first [expr {int(ceil(($floor - $core_lly) / $row_height - 1e-6))}]
  set best ""
  set best_cost 1e9
  for {set row $first} {$row < $first + 60} {incr row} {
    set y [expr {$core_lly + $row * $row_height}]
    set top [expr {$y + $height - $sram_top_offset}]
    set miss [expr {abs($top - round($top / $sram_top_step) * $sram_top_step)}]
    set cost [expr {abs($y - $target) + ($miss > 0.5 ? 1000.0 + $miss : 0.0)}]
    if {$cost < $best_cost} {
      set best $y
      set best_cost $cost
    }
  }
  return $best
}

# macros by kind, from their masters and hierarchy
proc macros_of {master_pattern name_pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]] \
        && [regexp $name_pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

set echo_banks [macros_of sky130_sram_2kbyte* {^u_tap_engine.*echo}]
set dfe_banks [macros_of sky130_sram_2kbyte* {^u_tap_engine.*dfe}]
set symbol_memories [macros_of sky130_sram_1kbyte* {^u_tap_engine}]
set fir_memories [macros_of sky130_sram_1kbyte* {^u_rx_fir}]
puts "floorplan: [llength $echo_banks] echo banks, [llength $dfe_banks] DFE banks,\
  [llength $symbol_memories] symbol memory, [llength $fir_memories] FIR memories"

# Columns of macros, placed from the south with at least a channel between
# them. The east column stands an east channel inside the core's east edge.
# The north band has two rows of three from x 75 and y 1,164, with 60 um
# between its rows. The top edges snap to the SRAM grid, which takes the top
# row up to y 1,653.76, 70 um under the core's top edge.
# The band's columns stand two channels apart. The read data of each top
# row bank leave by its top edge and its write data enter by its bottom
# edge, so each top row lane crosses the bottom row twice, and 60 um
# channels there sent its nets round the band.
proc place_column {x insts target} {
  global dbu channel core_lly
  set x [snap_x $x]

  # keep a whole channel to the core's south edge
  set floor [expr {max($target - 25.0, $core_lly + $channel)}]
  foreach inst $insts {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [sram_y $target $floor $height]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-45s at %8.2f %8.2f top %8.2f" [$inst getName] $x $y [expr {$y + $height}]]
    set target [expr {$y + $height + $channel}]
    set floor $target
  }
}

set bank_width 683.1
set east_x [expr {$core_urx - $east_channel - $bank_width}]
set band_x [list 75.0 [expr {75.0 + $bank_width + 2 * $channel}] [expr {75.0 + 2 * ($bank_width + 2 * $channel)}]]
set band_y 1164.0
set south_y [expr {$core_lly + $channel}]

# Echo banks fill the north band from the west, top row first, then the top
# of the east column, so the echo lanes and their adder tree run along the
# band. DFE bank 0 holds taps 1 and 2, which the slicer takes, so it sits in
# the slot nearest the centre at the southeast corner of the core, west of
# the east column; DFE banks 1 and 2 take the bottom of the east column
# beside it.
foreach x $band_x top [lrange $echo_banks 0 2] bottom [lrange $echo_banks 3 5] {
  place_column $x [list $bottom $top] $band_y
}
place_column $east_x [list [lindex $dfe_banks 1] [lindex $dfe_banks 2] [lindex $echo_banks 7] [lindex $echo_banks 6]] $south_y
set dfe_x [expr {$east_x - $channel - $site_width - $bank_width}]
place_column $dfe_x [list [lindex $dfe_banks 0]] $south_y

# the symbol memory on the south edge, the FIR memories north of the AFE pins
# A site of margin keeps each channel at 60 um or more after snapping to the
# site grid, which otherwise took 0.2 um off two of them.
# The symbol memory stands on the south edge a channel west of DFE bank 0.
# Near the centre, with the north band above it and the FIR memories to the
# west, it closed the pocket of logic west of it to about 1,670 tracks
# against 1,935 nets that had to leave, and global routing overflowed there.
set symbol_width 479.78
set symbol_x [expr {$dfe_x - $channel - $site_width - $symbol_width}]
place_column $symbol_x $symbol_memories $south_y
place_column 75.0 [lrange $fir_memories 0 0] 330.0
place_column [expr {75.0 + $symbol_width + $channel + $site_width}] [lrange $fir_memories 1 1] 330.0

# pin registers fenced next to their pins
# Each flop that drives a macro input or captures a macro output is fenced in
# the half of the channel on that pin's side, so the read data capture keeps
# within the 27.6 fF of the dout1 pins. The other halves of the channels get
# soft blockages, which keep other logic out during global placement.
proc pin_side {inst iterm} {
  global dbu
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set near [expr {2 * $dbu}]
  if {[$pin yMax] >= [$box yMax] - $near} {
    return top
  }
  if {[$pin xMax] >= [$box xMax] - $near} {
    return right
  }
  if {[$pin xMin] <= [$box xMin] + $near} {
    return left
  }
  if {[$pin xMin] - [$box xMin] > 0.85 * $width} {
    return right
  }
  return bottom
}

proc is_flop {inst} {
  return [regexp {__s?e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

proc pin_flops {iterm} {
  set net [$iterm getNet]
  set found {}
  if {$net eq "NULL" || $net eq ""} {
    return $found
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set inst [$other getInst]
    if {![is_flop $inst]} {
      continue
    }
    if {[$iterm isInputSignal] && [$other isOutputSignal]} {
      lappend found $inst
    }
    if {[$iterm isOutputSignal] && [[$other getMTerm] getName] in {D SCD}} {
      lappend found $inst
    }
  }
  return $found
}

set core_box [list [expr {round($core_llx * $dbu)}] [expr {round($core_lly * $dbu)}] \
  [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]]

proc clip_to_core {box} {
  global core_box
  lassign $box x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  return [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
}

# strip of channel on one side of a macro, and the stretch of it along the pins
proc side_strip {box side depth} {
  global dbu macro_halo
  set gap [expr {round($macro_halo * $dbu)}]
  set depth [expr {round($depth * $dbu)}]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch $side {
    top {return [list [expr {$x0 - $depth}] [expr {$y1 + $gap}] [expr {$x1 + $depth}] [expr {$y1 + $depth}]]}
    bottom {return [list [expr {$x0 - $depth}] [expr {$y0 - $depth}] [expr {$x1 + $depth}] [expr {$y0 - $gap}]]}
    left {return [list [expr {$x0 - $depth}] [expr {$y0 - $gap}] [expr {$x0 - $gap}] [expr {$y1 + $gap}]]}
    right {return [list [expr {$x1 + $gap}] [expr {$y0 - $gap}] [expr {$x1 + $depth}] [expr {$y1 + $gap}]]}
  }
}

proc soft_blockage {box} {
  global block
  lassign [clip_to_core $box] x0 y0 x1 y1
  if {$x1 - $x0 > 0 && $y1 - $y0 > 0} {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
  }
}

set fence_margin [expr {round(10.0 * $dbu)}]
set half_channel [expr {$channel / 2.0}]
set fenced 0
foreach inst [concat $echo_banks $dfe_banks $symbol_memories $fir_memories] {
  set box [$inst getBBox]

  # flops and pin stretch on each side
  foreach side {top bottom left right} {
    set side_flops($side) {}
    set side_low($side) ""
    set side_high($side) ""
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set flops [pin_flops $iterm]
    if {[llength $flops] == 0} {
      continue
    }
    set side [pin_side $inst $iterm]
    set pin [$iterm getBBox]
    if {$side in {top bottom}} {
      set low [$pin xMin]
      set high [$pin xMax]
    } else {
      set low [$pin yMin]
      set high [$pin yMax]
    }
    if {$side_low($side) eq "" || $low < $side_low($side)} {
      set side_low($side) $low
    }
    if {$side_high($side) eq "" || $high > $side_high($side)} {
      set side_high($side) $high
    }
    lappend side_flops($side) {*}$flops
  }

  # a fence along the pins, soft blockages on the rest of the strip
  foreach side {top bottom left right} {
    set strip [side_strip $box $side $half_channel]
    lassign $strip x0 y0 x1 y1
    set members [lsort -unique $side_flops($side)]
    if {[llength $members] == 0} {
      soft_blockage $strip
      continue
    }
    set low [expr {$side_low($side) - $fence_margin}]
    set high [expr {$side_high($side) + $fence_margin}]
    if {$side in {top bottom}} {
      set fence [clip_to_core [list $low $y0 $high $y1]]
      soft_blockage [list $x0 $y0 $low $y1]
      soft_blockage [list $high $y0 $x1 $y1]
    } else {
      set fence [clip_to_core [list $x0 $low $x1 $high]]
      soft_blockage [list $x0 $y0 $x1 $low]
      soft_blockage [list $x0 $high $x1 $y1]
    }
    set name "[$inst getName]_$side"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$fence
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
      $group addInst $member
    }
    incr fenced [llength $members]
  }
}
puts "floorplan: $fenced pin registers fenced at their macros"

# taps, with rows cut around the macros and their halos
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl

# clock controllers fenced at the clock pins
# Left to the placer, the controllers were drawn 320 to 450 um up the west
# edge by the test pins. Each PLL clock then crossed that distance on its
# port net, 0.1 pF and 0.45 ns of input slew at ss, before its controller.
set clock_pin_x {}
foreach port {clk_dsp clk_cnv} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lappend clock_pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
}
set controller_width [expr {round(80.0 * $dbu)}]
set controller_height [expr {round(10 * $row_height * $dbu)}]
set controller_x0 [expr {max([lindex $core_box 0], [tcl::mathfunc::min {*}$clock_pin_x] - $controller_width / 2)}]
set controller_y0 [lindex $core_box 1]
set region [odb::dbRegion_create $block clock_controllers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $controller_x0 $controller_y0 \
  [expr {$controller_x0 + $controller_width}] [expr {$controller_y0 + $controller_height}]
set group [odb::dbGroup_create $region clock_controllers]
set controller_cells 0
foreach inst [$block getInsts] {
  if {[string match {u_occ_dsp.*} [$inst getName]] || [string match {u_occ_cnv.*} [$inst getName]]} {
    $group addInst $inst
    incr controller_cells
  }
}
puts "floorplan: $controller_cells clock controller cells fenced at the clock pins"

source flow/pdn.tcl

# report and save
report_design_area
report_utilization
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
