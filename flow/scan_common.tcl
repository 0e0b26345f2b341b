# Scan queries shared by replacement and stitching

# Flops that scan replaces, and their twins, by name
proc scan_twin_name {master_name} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix kind size]} {
    return "${prefix}s${kind}_$size"
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^sky130_fd_sc_hd__s(e?df)[a-z]+_[0-9]+$} $master_name]
}

# The first stage of a synchronizer holds the register of that name in every sync_cell.
# The database escapes the brackets of a bus bit (meta\[3\]), so both forms match.
proc is_sync_first_stage {inst} {
  return [regexp {[./]meta(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_of_net {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Clock source of a net
# Walks back through buffers, inverters and clock gates. At a clock mux it
# follows the functional input (A0) and notes whether the other input comes
# from the scan clock. Returns {port scanned}, or {} where the walk ends on logic.
proc clock_source {net} {
  global clock_source_cache scan_clock_port
  set key [$net getName]
  if {[info exists clock_source_cache($key)]} {
    return $clock_source_cache($key)
  }
  set result {}
  set port [port_of_net $net]
  if {$port ne ""} {
    set result [list $port 0]
  } else {
    set driver [net_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__mux2} $master]} {
        set functional [clock_source [[$inst findITerm A0] getNet]]
        set other [clock_source [[$inst findITerm A1] getNet]]
        if {[llength $functional] == 2} {
          set scanned [lindex $functional 1]
          if {[lindex $other 0] eq $scan_clock_port} {
            set scanned 1
          }
          set result [list [lindex $functional 0] $scanned]
        }
      } elseif {[regexp {__s?dlclkp} $master]} {
        set result [clock_source [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {__(clk)?(buf|inv|bufinv|bufbuf)_} $master]} {
        set result [clock_source [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_source_cache($key) $result
  return $result
}

# Domain of a flop: its clock port if scan can clock it, else empty
proc flop_domain {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} {
    return ""
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  set source [clock_source $net]
  if {[llength $source] == 2 && [lindex $source 1]} {
    return [lindex $source 0]
  }
  return ""
}

set scan_clock_port scan_clk
set scan_enable_port scan_en
set test_mode_port test_mode

# move a plain flop to the end where a synchronizer's first stage ends the chain
proc fix_chain_end {chain} {
  set last [lindex $chain end]
  if {![is_sync_first_stage $last]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![is_sync_first_stage $inst]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "scan: chain of synchronizer stages only"
}

proc output_net {inst pin name} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
}
