# Repair of one mode on the routed layout

source flow/config.tcl
set mode $::env(ECO_MODE)
read_views all
read_db $::env(ECO_INPUT)

# timing of the mode on sign-off's parasitics
# The layout tool's own extraction read about 14% less capacitance on the
# clock nets than sign-off's, which hid shift hold misses of 0.15 ns between
# the trees (route-7). The parasitics of every corner are therefore
# extracted from this layout as sign-off does it and read here, and the
# typical corner is repaired as well.
read_corner_parasitics $::env(ECO_PARASITICS)

# Read the constraints after the parasitics. The port budgets take their
# reference register from the clock arrivals at the time the SDC is read.
# Read before the parasitics, they took another register, and a network
# input end read +0.18 ns here against -0.02 ns at sign-off (route-12).
set ::clock_tree_built 1
set sdc_mode [expr {$mode eq "balance" ? "func" : $mode}]
read_sdc constraints/$sdc_mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met2-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
puts "eco: $mode before repair"
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -violators

# sinks of a clock as the skew target counts them
# The controllers' own flops run ahead of the controller and clock gates are
# no sinks, while SRAM clock pins are.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    set name [get_full_name $pin]
    if {[string match u_occ_* $name] || [regexp {dlclkp} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend sinks $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {clk0 clk1} {
      set pin [sta::find_pin "[$inst getName]/$port"]
      if {$pin ne "" && $pin ne "NULL" && $clock in [lmap other [get_property $pin clocks] {get_name $other}]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# repair, routed incrementally
# The functional mode repairs slew and capacitance on the real wires first,
# the functional and capture modes then setup, and every mode hold.
global_route -start_incremental

# Delay the early leaves of the fast clocks. The tree builder balances on
# the router's timing, which reads the long branches of clk_dsp differently
# from sign-off's parasitics, and its leaves came out 0.86 ns apart on
# those, with gated banks of the receive buffer earliest (route-21). Each
# leaf net whose first sink is more than the skew goal ahead of the clock's
# latest sink gets a buffer in front of its sinks, which delays them by
# about one stage, and a second round catches the leaves that a stage did
# not lift far enough. A clock gate or buffer on the same net stays on the
# driver, so that no branch below it moves.
if {$mode eq "balance"} {
  set block [ord::get_db_block]
  foreach clock $balanced_clocks {
    array unset leaf_first
    array unset leaf_sinks
    set latest 0.0
    foreach pin [clock_sinks $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      set latest [expr {max($latest, $arrival)}]
      set net [get_full_name [get_nets -of_objects $pin]]
      lappend leaf_sinks($net) [get_full_name $pin]
      if {![info exists leaf_first($net)] || $arrival < $leaf_first($net)} {
        set leaf_first($net) $arrival
      }
    }
    set bound [expr {$latest - $clock_skew_goal}]
    set lifted 0
    foreach net_name [lsort [array names leaf_first]] {
      if {$leaf_first($net_name) >= $bound} {
        continue
      }
      set driver [get_property [get_cells -of_objects [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]] ref_name]
      set buffer_cell [expr {$driver in $clock_buffers ? $driver : $clock_root_buffer}]
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $leaf_sinks($net_name) \
        -buffer_name balance -net_name balance]
      foreach net [list [$block findNet $net_name] [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]] {
        $net setSigType CLOCK
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      incr lifted
    }
    puts [format "eco: %s latest sink %.3f ns, %d leaves lifted" $clock $latest $lifted]
  }
}

# Move a port buffer that stands away from its pin to the pin, and route its
# nets again. Timing-driven placement can buffer a port net before
# buffer_ports runs, which then adds none, and left reg_wdata[16] with
# 1,050 um of wire to its buffer, which the hand-off timing model lumps into
# the pin (route-13). Moved here and not at placement, the clock trees stay
# as they were built.
set port_buffer_reach 50
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match *__buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $port_buffer_reach * $dbu} {
    continue
  }
  $inst setLocation $pin_x $pin_y
  foreach iterm [$inst getITerms] {
    set moved [$iterm getNet]
    if {$moved ne "NULL" && [$moved getSigType] eq "SIGNAL" && [$moved getWire] ne "NULL"} {
      odb::dbWire_destroy [$moved getWire]
    }
  }
  puts "eco: [$inst getName] moved [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}] um to the pin of [$bterm getName]"
}
if {$mode eq "func"} {

  # Free test_mode for the slew repair. Held constant by case analysis, its
  # 1.6 mm net to the reset bypass muxes was left at 1.6 ns of slew, which
  # sign-off counts in every mode.
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set_case_analysis 0 [get_ports test_mode]

  # Widen each net whose loads still miss the slew limit, and route it
  # again. Such a net has detoured round a macro from a crowded channel,
  # where a buffer halfway only detours too. At twice the width a 300 um net
  # west of echo bank 3 routed straight up its channel (eco-3).
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  if {[$block findNonDefaultRule slew_wide] eq "NULL"} {
    create_ndr -name slew_wide -width {met1:met4 *2}
  }
  set widened {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] == 0} {
      set pins [get_ports $pin_name]
    }
    set net_name [get_full_name [get_nets -of_objects $pins]]
    if {$net_name in $widened || [[$block findNet $net_name] getSigType] eq "CLOCK"} {
      continue
    }
    lappend widened $net_name
    assign_ndr -ndr slew_wide -net $net_name
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $net_name widened for the slew at $pin_name"
  }
}

# Setup in capture too. Its clock passes the controller's capture mux, and
# two network input ends missed there by 0.04 ns while met in func (route-12).
if {$mode in {func capture}} {
  repair_timing -setup -setup_margin $eco_setup_margin -verbose
}
if {$mode ne "balance"} {
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
}
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1

write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
