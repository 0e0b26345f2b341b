# Scan enable net timing at one corner

# inputs
set def_file $::env(CHECK_DEF)
set corner $::env(CHECK_CORNER)
set spef_file $::env(CHECK_SPEF)
set setting $::env(CHECK_SETTING)

# Time from a scan_en change to the next clock edge at the pins, before
# each tree's insertion delay (Constraints guide, Scan enable). The fault
# case of make check-scan-enable-fault scales these down.
set scale [expr {[info exists ::env(CHECK_BUDGET_SCALE)] ? $::env(CHECK_BUDGET_SCALE) : 1.0}]
set change_budget [expr {20.0 * $scale}]
set fall_budget(clk_dsp) [expr {2 * 10.0 * $scale}]
set fall_budget(clk_cnv) [expr {2 * 16.276 * $scale}]
set fall_budget(scan_clk) [expr {20.0 * $scale}]

set failures {}
proc item {name ok detail} {
  global failures
  if {$ok} {
    puts [format "  pass  %-28s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-28s %s" $name $detail]
    lappend failures $name
  }
}

proc finish {} {
  global failures corner setting
  if {[llength $failures] == 0} {
    puts "SCAN ENABLE $setting $corner PASS"
    exit 0
  }
  puts "SCAN ENABLE $setting $corner FAIL ([join [lsort -unique $failures] {, }])"
  exit 1
}

# views of the corner
set kit $::env(PDK_ROOT)/sky130A/libs.ref
array set cell_libs {
  ss sky130_fd_sc_hd__ss_100C_1v60.lib
  ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
puts "scan enable: $setting at corner $corner, layout $def_file, parasitics $spef_file, budgets scaled by $scale"
if {$setting ni {change fall}} {
  item inputs 0 "unknown setting $setting"
  finish
}
foreach file [list $def_file $spef_file constraints/shift.sdc constraints/capture.sdc] {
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
read_spef $spef_file

# scan enable pins of the scan flops and test enables of the clock gates
# The controllers' own pulse gates have their test enable tied low, since
# shift takes scan_clk past them; every other pin must come from scan_en.
set endpoints {}
set flop_pins 0
set gate_pins 0
set other_pins {}
set tied_pins {}
foreach pin [get_pins -hierarchical */SCE] {
  set name [get_full_name $pin]
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver ne "" && [regexp {__conb_} [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]]]} {
    lappend tied_pins $name
    continue
  }
  if {[regexp {__s(e)?df} $cell]} {
    incr flop_pins
  } elseif {[regexp {__sdlclkp_} $cell]} {
    incr gate_pins
  } else {
    lappend other_pins $name
  }
  lappend endpoints $pin
}
puts "scan enable: $flop_pins scan flop pins, $gate_pins clock gate pins, [llength $tied_pins] tied"
item endpoints [expr {$flop_pins > 0 && $gate_pins > 0 && [llength $other_pins] == 0}] \
  "[llength $endpoints] pins to time[expr {[llength $other_pins] ? ", not scan cells: [lrange $other_pins 0 4]" : ""}]"
set tied_ok 1
foreach name $tied_pins {
  if {![regexp {u_occ_(dsp|cnv)\.u_pulse_gate\.} $name]} {
    set tied_ok 0
  }
}
item "tied test enables" [expr {$tied_ok && [llength $tied_pins] == 2}] [join $tied_pins {, }]

# Frees scan_en and holds the scan select of every clock mux at the mode's
# value instead, so the trees stay as the mode has them while the net is
# timed from the pin.
proc free_scan_enable {select} {
  unset_case_analysis [get_ports scan_en]
  set muxes 0
  foreach cell [get_cells -hierarchical *u_scan_mux*] {
    if {[regexp {__mux2} [get_full_name [get_lib_cells -of_objects $cell]]]} {
      set_case_analysis $select [get_pins -of_objects $cell -filter "name == S"]
      incr muxes
    }
  }
  return $muxes
}

# Judges every endpoint in one setting: each pin must be reached from the
# pin scan_en and meet its budget.
proc judge {label} {
  global endpoints
  set paths [find_timing_paths -from [get_ports scan_en] -to $endpoints -path_delay max \
    -group_path_count [llength $endpoints] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached [dict create]
  set worst ""
  set worst_slack 1e9
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $reached $pin] || $slack < [dict get $reached $pin]} {
      dict set reached $pin $slack
    }
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst $path
    }
  }
  set missing [expr {[llength $endpoints] - [dict size $reached]}]
  item "$label reached" [expr {$missing == 0}] "[dict size $reached] of [llength $endpoints] pins timed from scan_en"
  if {$worst eq ""} {
    item "$label slack" 0 "no path from scan_en"
    return
  }
  set pin [get_full_name [get_property $worst endpoint]]
  set arrival [get_property [lindex [get_property $worst points] end] arrival]
  set required [expr {$arrival + $worst_slack}]
  item "$label slack" [expr {$worst_slack >= 0.0}] [format "worst %+.3f ns at %s (arrival %.3f, required %.3f, %s)" \
    $worst_slack $pin $arrival $required [get_full_name [get_property $worst endpoint_clock]]]
  report_checks -from [get_ports scan_en] -to [get_pins $pin] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout}
}

# Any change: the tester pulses scan_clk 20 ns after it, and in shift every
# flop takes scan_clk through its controller or the host clock mux.
if {$setting eq "change"} {
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  set muxes [free_scan_enable 1]
  item "scan selects" [expr {$muxes == 2}] "$muxes controller scan muxes held at 1"
  set_input_delay -clock scan_clk [expr {40.0 - $change_budget}] [get_ports scan_en]
  judge "change, shift"
}

# A fall into capture: the controller's launch pulse is the third PLL edge
# after it and the first may come at once, so it comes two periods after the
# fall. The input delay puts the fall one period ahead of an edge. The
# clk_host flops take the tester's scan_clk pulse 20 ns after the fall.
if {$setting eq "fall"} {
  read_sdc constraints/capture.sdc
  set_propagated_clock [all_clocks]
  set muxes [free_scan_enable 0]
  item "scan selects" [expr {$muxes == 2}] "$muxes controller scan muxes held at 0"
  set_input_delay -clock clk_dsp [expr {10.0 - $fall_budget(clk_dsp)}] [get_ports scan_en]
  set_input_delay -clock clk_cnv [expr {16.276 - $fall_budget(clk_cnv)}] -add_delay [get_ports scan_en]
  set_input_delay -clock scan_clk [expr {40.0 - $fall_budget(scan_clk)}] -add_delay [get_ports scan_en]
  # each fall is timed only against the clock of its own domain
  foreach launch {clk_dsp clk_cnv scan_clk} {
    foreach capture {clk_dsp clk_cnv scan_clk} {
      if {$launch ne $capture} {
        set_false_path -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
      }
    }
  }
  judge "fall, capture"
}

finish
