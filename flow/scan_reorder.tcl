# Scan chain order along the clock tree

# The chains were stitched by location before the tree existed, so a hop
# often joins flops on different leaves or behind different clock gates,
# whose clocks differ by up to the skew, and shift hold then took about
# 7,400 delay cells on the scan inputs (route-6). Each chain keeps its flops
# and ends, and is ordered again: flops that share a clock net stay
# together, and the groups follow the serpentine of the first stitch.
source flow/scan_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_band 60.0

# the flop whose scan input a net reaches, directly or through buffers
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*)_[0-9]+$} [[$inst getMaster] getName]]
}

proc scan_load {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [[$inst getMaster] getName]]} {
          return $inst
        }
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# buffers left with no load after the new stitch
proc remove_idle_buffers {} {
  global block
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![is_buffer $inst]} {
        continue
      }
      set output [$inst findITerm X]
      set net [$output getNet]
      if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        if {$net ne "NULL" && $net ne ""} {
          odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc serpentine_key {x y} {
  global group_band
  set band [expr {int($y / $group_band)}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}

set chain_index 0
set moved_hops 0
while {[set scan_in [$block findBTerm "scan_in\[$chain_index\]"]] ne "NULL"} {
  # walk the chain as stitched, through the port's input buffer
  set members {}
  set net [$scan_in getNet]
  while {[set flop [scan_load $net]] ne ""} {
    lappend members $flop
    set net [[$flop findITerm Q] getNet]
  }
  set gate [$block findInst "scan_out_gate_$chain_index"]
  if {[llength $members] == 0 || $gate eq "NULL"} {
    error "scan: chain $chain_index cannot be walked"
  }

  # Tiles in the serpentine of the first stitch, and in each tile the flops
  # grouped by clock net. A clock net of a per-line bank can span 1.8 mm, so
  # whole groups in one place would make long hops.
  set keyed {}
  set groups {}
  foreach flop $members {
    lassign [centre $flop] x y
    set band [expr {int($y / $group_band)}]
    set tile [expr {int($x / $group_band)}]
    set along [expr {$band % 2 ? -$tile : $tile}]
    set clock_net [[[$flop findITerm CLK] getNet] getName]
    lappend keyed [list $band $along $clock_net $x $flop]
    lappend groups "$band $tile $clock_net"
  }
  set chain {}
  set sorted [lsort -real -index 3 $keyed]
  set sorted [lsort -index 2 $sorted]
  set sorted [lsort -integer -index 1 $sorted]
  foreach item [lsort -integer -index 0 $sorted] {
    lappend chain [lindex $item 4]
  }
  set keyed [lsort -unique $groups]
  set chain [fix_chain_end $chain]

  # stitch again: scan input, each flop to the next, the last to the output gate
  # The first flop takes the net that fed the old first flop, which keeps the
  # port's input buffer.
  set scan_in_net [[[lindex $members 0] findITerm SCD] getNet]
  foreach flop $chain {
    [$flop findITerm SCD] disconnect
  }
  [[lindex $chain 0] findITerm SCD] connect $scan_in_net
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set previous [lindex $chain [expr {$index - 1}]]
    set net [output_net $previous Q "scan_chain_${chain_index}_$index"]
    [[lindex $chain $index] findITerm SCD] connect $net
  }
  set tail [output_net [lindex $chain end] Q "scan_chain_${chain_index}_tail"]
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $tail
  puts "scan: chain $chain_index ordered again, [llength $chain] flops in [llength $keyed] clock groups"
  incr chain_index
}
puts "scan: [remove_idle_buffers] buffers left without a load were removed"
