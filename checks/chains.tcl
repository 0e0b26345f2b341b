# Scan chain and clock domain tracing

# cells that pass a signal unchanged or inverted
proc is_repeater {master_name} {
  return [regexp {__(buf|clkbuf|bufbuf|bufinv|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|inv|clkinv|clkinvlp)_[0-9]+$} $master_name]
}

proc is_inverter {master_name} {
  return [regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master_name]
}

proc is_scan_flop {master_name} {
  return [regexp {^sky130_fd_sc_hd__s(e?df)[a-z]+_[0-9]+$} $master_name]
}

proc is_flop {master_name} {
  return [regexp {^sky130_fd_sc_hd__s?e?df[a-z]+_[0-9]+$} $master_name]
}

# The first stage of every synchronizer is the register meta of a sync_cell.
proc is_sync_first_stage {name} {
  return [regexp {[./]meta(\\?\[[0-9]+\\?\])?(\$|$)} $name]
}

proc valid_net {net} {
  return [expr {$net ne "" && $net ne "NULL"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  if {![valid_net $net]} {
    return ""
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {[valid_net $net]} {
        return $net
      }
    }
  }
  return ""
}

# Clock domain of a net
# Walks back through repeaters, clock gates and muxes until an instance of a
# clock controller or of the host clock mux drives the net. A mux outside
# them must give one domain on both inputs.
array set domain_roots {
  u_occ_dsp clk_dsp
  u_occ_cnv clk_cnv
  u_host_clock_mux clk_host
}

proc net_domain {net} {
  global domain_cache domain_roots
  if {![valid_net $net]} {
    return ""
  }
  set key [$net getName]
  if {[info exists domain_cache($key)]} {
    return $domain_cache($key)
  }
  set domain_cache($key) ""
  set result ""
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set top [lindex [split $name ./] 0]
    if {[info exists domain_roots($top)]} {
      set result $domain_roots($top)
    } elseif {[is_repeater $master]} {
      set result [net_domain [pin_net $inst A]]
    } elseif {[regexp {__s?dlclkp_} $master]} {
      set result [net_domain [pin_net $inst CLK]]
    } elseif {[regexp {__mux2i?_} $master]} {
      set first [net_domain [pin_net $inst A0]]
      set second [net_domain [pin_net $inst A1]]
      if {$first eq $second} {
        set result $first
      } else {
        set result "mixed"
      }
    }
  }
  set domain_cache($key) $result
  return $result
}

proc flop_domain {inst} {
  return [net_domain [pin_net $inst CLK]]
}

# Scan loads of a net
# Returns {flop instance, inversion} for each scan data pin and {port name,
# inversion} for each scan output, reached through repeaters and the AND gate
# that test mode closes at each scan output.
proc scan_loads {net inverted depth} {
  set found {}
  if {![valid_net $net] || $depth > 40} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [is_scan_flop $master]} {
      lappend found [list flop $inst $inverted]
    } elseif {[is_repeater $master] && $pin eq "A"} {
      set flip [expr {$inverted ^ [is_inverter $master]}]
      lappend found {*}[scan_loads [output_net $inst] $flip [expr {$depth + 1}]]
    } elseif {[regexp {__and2_[0-9]+$} $master]} {
      set loads [scan_loads [output_net $inst] $inverted [expr {$depth + 1}]]
      foreach load $loads {
        if {[lindex $load 0] eq "port"} {
          lappend found $load
        }
      }
    }
  }
  return $found
}

# Follow one chain from its scan input port
# Returns a dict: flops (instances in shift order), end (port reached, or
# the reason the walk stopped) and inverted.
proc trace_chain {block port_name limit} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "" || $bterm eq "NULL"} {
    return [dict create flops {} end "no port $port_name" inverted 0]
  }
  set net [$bterm getNet]
  set flops {}
  set inverted 0
  set end ""
  while {1} {
    set loads [scan_loads $net $inverted 0]
    if {[llength $loads] == 0} {
      set end "open after [llength $flops] flops"
      break
    }
    if {[llength $loads] > 1} {
      set end "branches into [llength $loads] loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[llength $flops] >= $limit} {
      set end "longer than $limit flops (a loop?)"
      break
    }
    lappend flops $object
    set net [pin_net $object Q]
    if {$net eq ""} {
      set net [output_net $object]
    }
  }
  return [dict create flops $flops end $end inverted $inverted]
}
