# Floorplan and scan check

set script_dir [file dirname [info script]]
source [file join $script_dir chains.tcl]

# inputs
set def_file $::env(CHECK_DEF)
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/config.tcl"}]
set check_chains [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : 1}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placement"}]
if {$stage ni {floorplan placement}} {
  puts "floorplan: CHECK_STAGE is $stage, not floorplan or placement"
  puts "FLOORPLAN FAIL (1 items: stage)"
  exit 1
}
if {$stage eq "floorplan"} {
  set check_chains 0
}

# the specification's figures
set aspect_target 1.5
set aspect_tolerance 0.01
set die_area_limit 7.0e6
set macro_count 14
set channel_min 60.0
set east_channel_min 45.0
set corner_reach 200.0
set signal_layers {met1 met2 met3 met4}
set chain_plan {clk_dsp 12 clk_cnv 1 clk_host 1}
set chain_count [tcl::mathop::+ {*}[dict values $chain_plan]]
set chain_limit 3000
set balance_share 0.01

# Utilization ranges: cells with taps, without fill, over the core left
# free by the macros and their channels. The specification's starting
# figure holds at the floorplan, where the cells are those of synthesis
# with their scan flops and the taps; placement may add the repairs.
set utilization_item [expr {$stage eq "floorplan" ? "starting_utilization" : "utilization"}]
set utilization_min [expr {[info exists ::env(CHECK_UTIL_MIN)] ? $::env(CHECK_UTIL_MIN) : 45.0}]
set utilization_max [expr {[info exists ::env(CHECK_UTIL_MAX)] ? $::env(CHECK_UTIL_MAX) : ($stage eq "floorplan" ? 55.0 : 68.0)}]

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
  global failures
  if {[llength $failures] == 0} {
    puts "FLOORPLAN PASS"
    exit 0
  }
  puts "FLOORPLAN FAIL ([llength $failures] items: [join [lsort -unique $failures] {, }])"
  exit 1
}

# flow settings, read as text so that nothing in them runs
puts "floorplan: settings from $settings_file"
if {![file readable $settings_file]} {
  item settings 0 "cannot read $settings_file"
  finish
}
set handle [open $settings_file]
set settings_text [read $handle]
close $handle
foreach line [split $settings_text \n] {
  if {[regexp {^\s*set\s+(\w+)\s+(\S+)\s*$} $line -> key value]} {
    set setting($key) [string trim $value "{}\""]
  }
}
proc setting {key} {
  global setting
  return [expr {[info exists setting($key)] ? $setting($key) : "(unset)"}]
}

# read the layout
puts "floorplan: reading $def_file at the $stage stage"
if {![file readable $def_file]} {
  item layout 0 "cannot read $def_file"
  finish
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [glob $kit/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# die
puts "floorplan: die"
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
set aspect [expr {$die_width / $die_height}]
item die_area [expr {$die_area < $die_area_limit}] [format "%.0f x %.0f um, %.3f mm2 (under %.1f)" \
  $die_width $die_height [expr {$die_area / 1e6}] [expr {$die_area_limit / 1e6}]]
item die_aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
  [format "%.3f:1, east-west long side (%.1f:1 within %.0f%%)" $aspect $aspect_target [expr {100 * $aspect_tolerance}]]
item die_origin [expr {[$die xMin] == 0 && [$die yMin] == 0}] "origin at ([um [$die xMin]], [um [$die yMin]])"

# macros
puts "floorplan: macros"
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [um [[[lindex $rows 0] getSite] getWidth]]
set row_height [um [[[lindex $rows 0] getSite] getHeight]]
set row_origin_y [um [$core yMin]]
set row_origin_x [um [$core xMin]]
foreach row $rows {
  set row_origin_x [expr {min($row_origin_x, [um [lindex [$row getOrigin] 0]])}]
  set row_origin_y [expr {min($row_origin_y, [um [lindex [$row getOrigin] 1]])}]
}
set macros {}
set bad_status {}
set bad_orient {}
set bad_inside {}
set bad_grid {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad_status "$name [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend bad_orient "$name [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_inside $name
  }
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  set sites [expr {($x - $row_origin_x) / $site_width}]
  set steps [expr {($y - $row_origin_y) / $row_height}]
  if {abs($sites - round($sites)) > 1e-6 || abs($steps - round($steps)) > 1e-6} {
    lappend bad_grid [format "%s at (%.3f, %.3f)" $name $x $y]
  }
}
item macro_count [expr {[llength $macros] == $macro_count}] "[llength $macros] macros (the plan has $macro_count)"
item macro_fixed [expr {[llength $bad_status] == 0}] [expr {[llength $bad_status] ? [join $bad_status {; }] : "every macro placed and fixed"}]
item macro_orientation [expr {[llength $bad_orient] == 0}] [expr {[llength $bad_orient] ? [join $bad_orient {; }] : "every macro R0 (N)"}]
item macro_inside [expr {[llength $bad_inside] == 0}] [expr {[llength $bad_inside] ? "outside the core: [join $bad_inside {, }]" : "every macro inside the core"}]
item macro_grid [expr {[llength $bad_grid] == 0}] [expr {[llength $bad_grid] ? "off the site and row grid: [join $bad_grid {; }]" : "every macro on the site and row grid ($site_width x $row_height um)"}]

# channels between macros and to the die edges
puts "floorplan: channels"
set narrow {}
set narrowest 1e9
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    set gap_x [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    set gap_y [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    set gap [expr {max($gap_x, $gap_y)}]
    set narrowest [expr {min($narrowest, $gap)}]
    if {$gap < $channel_min - 1e-6} {
      lappend narrow [format "%s to %s %.1f um" [[lindex $macros $first] getName] [[lindex $macros $second] getName] $gap]
    }
  }
}
item channels [expr {[llength $narrow] == 0}] [expr {[llength $narrow] ? [join $narrow {; }] : [format "narrowest %.1f um (at least %.0f)" $narrowest $channel_min]}]
set narrow {}
foreach inst $macros {
  set box [$inst getBBox]
  set gaps [list \
    west [um [expr {[$box xMin] - [$die xMin]}]] $channel_min \
    south [um [expr {[$box yMin] - [$die yMin]}]] $channel_min \
    north [um [expr {[$die yMax] - [$box yMax]}]] $channel_min \
    east [um [expr {[$die xMax] - [$box xMax]}]] $east_channel_min]
  foreach {edge gap limit} $gaps {
    if {$gap < $limit - 1e-6} {
      lappend narrow [format "%s %.1f um from the %s edge (at least %.0f)" [$inst getName] $gap $edge $limit]
    }
  }
}
item edge_channels [expr {[llength $narrow] == 0}] [expr {[llength $narrow] ? [join $narrow {; }] : "every macro at least $channel_min um from the die edges, $east_channel_min um at the east edge"}]

# pins by side and layer
puts "floorplan: pins"
set tolerance [expr {round(1.0 * $dbu)}]
proc pin_edges {box} {
  global die tolerance
  set edges {}
  if {[$box xMin] <= [$die xMin] + $tolerance} {lappend edges west}
  if {[$box xMax] >= [$die xMax] - $tolerance} {lappend edges east}
  if {[$box yMin] <= [$die yMin] + $tolerance} {lappend edges south}
  if {[$box yMax] >= [$die yMax] - $tolerance} {lappend edges north}
  return $edges
}
set misplaced {}
set bad_layers {}
set unruled {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [$bterm getBBox]
  set edges [pin_edges $box]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $signal_layers} {
        lappend bad_layers "$name on $layer"
      }
    }
  }
  set ok 1
  if {$name in {clk_dsp clk_cnv}} {
    set ok [expr {("south" in $edges && $x <= $corner_reach) || ("west" in $edges && $y <= $corner_reach)}]
    set rule "within $corner_reach um of the southwest corner"
  } elseif {[string match afe_* $name]} {
    set ok [expr {"south" in $edges && $x <= $die_width / 2}]
    set rule "south edge, west half"
  } elseif {[string match net_* $name]} {
    set ok [expr {"north" in $edges}]
    set rule "north edge"
  } elseif {[string match reg_* $name] || $name in {clk_host rst_host_n}} {
    set ok [expr {"east" in $edges}]
    set rule "east edge"
  } elseif {[string match scan_* $name] || [string match test_* $name]} {
    set ok [expr {"west" in $edges}]
    set rule "west edge"
  } else {
    lappend unruled [format "%s %s" $name [join $edges /]]
    continue
  }
  if {!$ok} {
    lappend misplaced [format "%s at (%.1f, %.1f) [join $edges /], wants %s" $name $x $y $rule]
  }
}
item pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {; }] : "$signal_pins signal pins on their edges"}]
if {[llength $misplaced] > 10} {
  puts "        and [expr {[llength $misplaced] - 10}] more"
}
item pin_layers [expr {[llength $bad_layers] == 0}] [expr {[llength $bad_layers] ? [join [lrange $bad_layers 0 9] {; }] : "every signal pin on [join $signal_layers {, }]"}]
if {[llength $unruled] > 0} {
  puts "        pins without a side rule: [join $unruled {, }]"
}

# keep-outs: no standard cell inside a macro's halo
puts "floorplan: keep-outs"
set halo [setting macro_halo]
if {![string is double -strict $halo]} {
  item keepouts 0 "macro_halo not set in $settings_file"
  set halo 0.0
}
set halo_dbu [expr {round($halo * $dbu)}]
set halo_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] [$inst getName]]
}
set intruders {}
set cell_area 0.0
set tap_area 0.0
set fenced_area 0.0
set cells 0
set fenced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$master isFiller]} {
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL"} {
      set fenced_area [expr {$fenced_area + $area}]
      incr fenced
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    }
  }
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach halo_box $halo_boxes {
    lassign $halo_box x0 y0 x1 y1 macro
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders "[$inst getName] in $macro"
      break
    }
  }
}
item keepouts [expr {[llength $intruders] == 0}] [expr {[llength $intruders] ? "[llength $intruders] cells inside a halo: [join [lrange $intruders 0 4] {; }]" : "no cell within $halo um of a macro"}]

# utilization over the free core
# The area taken is the union of the macros with their halos and the
# channels as the floorplan drew them: soft blockages and the fences of the
# pin registers. Cells in a fence are counted with their channel, so they
# are left out of the cell area as their fences are out of the free core.
puts "floorplan: utilization"
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}
proc core_clip {box} {
  global core
  lassign $box x0 y0 x1 y1
  return [list [expr {max([um [$core xMin]], $x0)}] [expr {max([um [$core yMin]], $y0)}] \
    [expr {min([um [$core xMax]], $x1)}] [expr {min([um [$core yMax]], $y1)}]]
}
set macro_boxes {}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  lappend macro_boxes [core_clip [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]]
}
set channel_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channel_boxes [core_clip [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
}
set fence_count 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend channel_boxes [core_clip [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
    incr fence_count
  }
}
if {[llength $channel_boxes] == 0} {
  item channel_shapes 0 "no placement blockage or fence in the layout, so the channels cannot be measured"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_taken [union_area $macro_boxes]
set taken_area [union_area [concat $macro_boxes $channel_boxes]]
set free_area [expr {$core_area - $taken_area}]
set utilization [expr {$free_area > 0 ? 100.0 * $cell_area / $free_area : 999.0}]
puts [format "        %d cells of %.0f um2 (taps %.0f) outside the fences, %d fenced cells of %.0f um2" \
  $cells $cell_area $tap_area $fenced $fenced_area]
puts [format "        core %.0f um2, macros %.0f um2 (%.0f with halos), channels %.0f um2 (%d blockages, %d fences), free %.0f um2" \
  $core_area $macro_area $macro_taken [expr {$taken_area - $macro_taken}] [llength [$block getBlockages]] $fence_count $free_area]
item $utilization_item [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
  [format "%.1f%% of the free core (range %.0f%% to %.0f%%)" $utilization $utilization_min $utilization_max]

# scan chains
if {$check_chains} {
  puts "floorplan: scan chains"
  set chained {}
  set chain_lengths {}
  set chain_domains {}
  set chain_faults {}
  set domain_faults {}
  set end_faults {}
  set length_faults {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [trace_chain $block "scan_in\[$index\]" 100000]
    set flops [dict get $chain flops]
    set length [llength $flops]
    set end [dict get $chain end]
    foreach flop $flops {
      lappend chained [$flop getName]
    }

    # domains along the chain
    set domains {}
    foreach flop $flops {
      dict incr domains [flop_domain $flop]
    }
    set domain [expr {[dict size $domains] == 1 ? [lindex [dict keys $domains] 0] : "mixed"}]
    lappend chain_lengths $length
    lappend chain_domains $domain
    set first [expr {$length ? [[lindex $flops 0] getName] : "-"}]
    set last [expr {$length ? [[lindex $flops end] getName] : "-"}]
    puts [format "        chain %d: %5d flops, %-8s to %-12s %s ... %s" $index $length $domain $end $first $last]

    if {$end ne "scan_out\[$index\]"} {
      lappend chain_faults "chain $index ends at $end"
    }
    if {$domain ni {clk_dsp clk_cnv clk_host}} {
      set parts {}
      dict for {name count} $domains {
        lappend parts "[expr {$name eq {} ? {untraced} : $name}] $count"
      }
      lappend domain_faults "chain $index: [join $parts {, }]"
    }
    if {$length > $chain_limit} {
      lappend length_faults "chain $index has $length"
    }
    if {$length > 0 && [is_sync_first_stage $last]} {
      lappend end_faults "chain $index ends on $last"
    }
  }
  item chains [expr {[llength $chain_faults] == 0}] [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "$chain_count chains from scan_in\[i\] to scan_out\[i\] through SCD"}]
  item chain_length [expr {[llength $length_faults] == 0}] [expr {[llength $length_faults] ? "over $chain_limit flops: [join $length_faults {; }]" : "longest [tcl::mathfunc::max {*}$chain_lengths] flops (at most $chain_limit)"}]
  item chain_domains [expr {[llength $domain_faults] == 0}] [expr {[llength $domain_faults] ? [join $domain_faults {; }] : "no chain crosses a clock domain"}]
  item chain_ends [expr {[llength $end_faults] == 0}] [expr {[llength $end_faults] ? [join $end_faults {; }] : "no chain ends on a synchronizer's first stage"}]

  # chains per domain and their balance
  set plan_faults {}
  set balance_faults {}
  foreach {domain planned} $chain_plan {
    set lengths {}
    foreach length $chain_lengths chain_domain $chain_domains {
      if {$chain_domain eq $domain} {
        lappend lengths $length
      }
    }
    if {[llength $lengths] != $planned} {
      lappend plan_faults "$domain has [llength $lengths] chains, the plan $planned"
    }
    if {[llength $lengths] > 1} {
      set longest [tcl::mathfunc::max {*}$lengths]
      set shortest [tcl::mathfunc::min {*}$lengths]
      set tolerance [expr {max(1, int(ceil($balance_share * $longest)))}]
      if {$longest - $shortest > $tolerance} {
        lappend balance_faults "$domain from $shortest to $longest flops (tolerance $tolerance)"
      } else {
        puts "        $domain chains from $shortest to $longest flops (tolerance $tolerance)"
      }
    }
  }
  item chain_plan [expr {[llength $plan_faults] == 0}] [expr {[llength $plan_faults] ? [join $plan_faults {; }] : "twelve clk_dsp chains, one clk_cnv, one clk_host"}]
  item chain_balance [expr {[llength $balance_faults] == 0}] [expr {[llength $balance_faults] ? [join $balance_faults {; }] : "balanced within each domain"}]

  # every scan flop on exactly one chain
  set scan_flops 0
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master]} {
      incr scan_flops
    } elseif {[is_flop $master]} {
      lappend plain_flops [$inst getName]
    }
  }
  set unique [llength [lsort -unique $chained]]
  set ok [expr {$unique == [llength $chained] && $unique == $scan_flops}]
  item chain_coverage $ok "$unique of $scan_flops scan flops on the chains, [expr {[llength $chained] - $unique}] twice"
  puts "        [llength $plain_flops] flops outside scan (the clock controllers' own): [join [lrange $plain_flops 0 7] {, }]"
} else {
  puts "floorplan: scan chains not judged (chains not yet stitched in this layout)"
}

# flow settings
puts "floorplan: flow settings"
set layer_ok [expr {[setting min_routing_layer] eq "met1" && [setting max_routing_layer] eq "met4"}]
item routing_layers $layer_ok "signals from [setting min_routing_layer] to [setting max_routing_layer] (met1 to met4)"
set pin_ok [expr {[setting pin_hor_layer] in $signal_layers && [setting pin_ver_layer] in $signal_layers}]
item pin_layer_settings $pin_ok "pins on [setting pin_hor_layer] and [setting pin_ver_layer]"
set plan_ok [expr {[setting scan_chains_dsp] eq "12" && [setting scan_chains_cnv] eq "1" && [setting scan_chains_host] eq "1" \
  && [string is integer -strict [setting scan_chain_limit]] && [setting scan_chain_limit] <= $chain_limit}]
item scan_settings $plan_ok "chains [setting scan_chains_dsp]/[setting scan_chains_cnv]/[setting scan_chains_host], limit [setting scan_chain_limit]"
set channel_ok [expr {[string is double -strict [setting channel]] && [setting channel] >= $channel_min \
  && [string is double -strict [setting east_channel]] && [setting east_channel] >= $east_channel_min}]
item channel_settings $channel_ok "channel [setting channel] um, east channel [setting east_channel] um"

finish
