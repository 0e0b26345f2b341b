# Balance of the clk_dsp taps and clock gates

proc is_register {inst} {
  return [regexp {__s?e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]]
}

# The output of a cell, empty for an antenna diode.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# register and SRAM clock pins below a net, through buffers and clock gates
proc clock_pins_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst]} {
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {[is_clock_gate $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins {*}[clock_pins_below [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[output_iterm $inst] ne ""} {
      lappend pins {*}[clock_pins_below [[output_iterm $inst] getNet]]
    }
  }
  return $pins
}

proc clock_gates_below {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    } elseif {[output_iterm $inst] ne ""} {
      lappend gates {*}[clock_gates_below [[output_iterm $inst] getNet]]
    }
  }
  return $gates
}

proc latest_arrival {pins} {
  set latest -1.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Delay cells with their delay at ss ahead of a tap or gate. A cell goes
# in only where the lag is at least its delay: padding past the lag moved
# the latest tap up in every round and never settled.
set pad_cells {
  {sky130_fd_sc_hd__clkdlybuf4s50_2 0.81}
  {sky130_fd_sc_hd__clkdlybuf4s25_2 0.52}
  {sky130_fd_sc_hd__clkdlybuf4s15_2 0.39}
  {sky130_fd_sc_hd__clkbuf_2 0.20}
}
set pad_rounds 8

# Put the largest delay cell that the lag takes ahead of a pin.
proc pad {pin inst lag} {
  global pad_cells
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach item $pad_cells {
    lassign $item cell delay
    if {$lag >= $delay} {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_dsp_pad -net_name clk_dsp_pad
      return 1
    }
  }
  return 0
}

# Pad each tap until its latest clock pin is as late as the latest of all
# taps, and each clock gate until its latest register is as late as the
# latest of its tap, in rounds. Parasitics are estimated as given in each
# round, or taken as read where none is given.
proc balance_clock_taps {leaf_nets parasitics} {
  global pad_rounds
  set tap_pins {}
  set tap_gates {}
  foreach net $leaf_nets {
    lappend tap_pins [clock_pins_below $net]
    set gates {}
    foreach gate [clock_gates_below $net] {
      lappend gates [list $gate [clock_pins_below [[$gate findITerm GCLK] getNet]]]
    }
    lappend tap_gates $gates
  }
  for {set round 1} {$round <= $pad_rounds} {incr round} {
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    set latest [lmap pins $tap_pins {latest_arrival $pins}]
    set target [lindex [lsort -real $latest] end]
    set gate_lags {}
    foreach late $latest gates $tap_gates {
      foreach item $gates {
        lassign $item gate pins
        lappend gate_lags [list $gate [expr {$late - [latest_arrival $pins]}]]
      }
    }
    set padded_gates 0
    foreach item $gate_lags {
      lassign $item gate lag
      incr padded_gates [pad [sta::find_pin "[$gate getName]/CLK"] $gate $lag]
    }
    set padded_taps 0
    foreach net $leaf_nets late $latest {
      set tap [driver_inst $net]
      incr padded_taps [pad [sta::find_pin "[$tap getName]/A"] $tap [expr {$target - $late}]]
    }
    puts [format "clock pads: round %d, clk_dsp taps latest %.3f to %.3f ns, %d taps and %d gates padded" \
      $round [lindex [lsort -real $latest] 0] $target $padded_taps $padded_gates]
    if {$padded_taps + $padded_gates == 0} {
      break
    }
  }

  # spread of all clock pins below the taps
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  set arrivals {}
  foreach pins $tap_pins {
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "clock pads: %d clk_dsp clock pins below %d taps from %.3f to %.3f ns" \
    [llength $arrivals] [llength $leaf_nets] [lindex $arrivals 0] [lindex $arrivals end]]
}

# taps of a routed database, by name
proc clock_tap_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clk_dsp_(tap|gates)_[0-9]+$} [$net getName]] && [driver_inst $net] ne ""} {
      lappend nets $net
    }
  }
  return $nets
}
