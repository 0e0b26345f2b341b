# Scan chain stitching by location

source flow/scan_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set band_height 30.0
set dbu [$block getDbUnitsPerMicron]

# chains of each clock, numbered from scan_in[0] on
set chain_plan [list \
  clk_dsp $scan_chains_dsp \
  clk_cnv $scan_chains_cnv \
  clk_host $scan_chains_host]

# collect scan flops by clock
foreach {clock count} $chain_plan {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  set clock [flop_domain $inst]
  if {![info exists flops($clock)]} {
    error "scan: [$inst getName] has no chain clock ($clock)"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# order one chain in bands across its strip
proc order_chain {members} {
  global band_height
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  # Tcl's sort is stable, so the last sort gives the main order: bands, and
  # along each band by x
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# hook a scan output port: its buffer's input, or the port net itself
proc scan_output_net {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set driver [net_driver $net]
  if {$driver ne "" && [regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set hook [odb::dbNet_create $block "${port}_gated"]
    $input disconnect
    $input connect $hook
    return $hook
  }
  if {$driver ne ""} {
    $driver disconnect
  }
  return $net
}

set test_mode_net [[$block findBTerm $test_mode_port] getNet]
set gate_master [$db findMaster $scan_output_gate]
set chain_index 0
set longest 0
foreach {clock count} $chain_plan {
  # cut the clock's flops into strips of equal count, west to east
  set members [lsort -real -index 1 $flops($clock)]
  set total [llength $members]
  puts "scan: $clock has $total flops in $count chains"
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {($total * $strip) / $count}]
    set last [expr {($total * ($strip + 1)) / $count - 1}]
    set chain [fix_chain_end [order_chain [lrange $members $first $last]]]
    set length [llength $chain]
    if {$length > $longest} {
      set longest $length
    }

    # scan input to the first flop, each flop to the next
    set scan_in_net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    connect_pin [lindex $chain 0] SCD $scan_in_net
    for {set index 1} {$index < $length} {incr index} {
      set previous [lindex $chain [expr {$index - 1}]]
      set net [output_net $previous Q "scan_chain_${chain_index}_$index"]
      connect_pin [lindex $chain $index] SCD $net
    }

    # scan output gated by test mode
    set tail [output_net [lindex $chain end] Q "scan_chain_${chain_index}_tail"]
    set port "scan_out\[$chain_index\]"
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain_index"]
    [$gate findITerm A] connect $tail
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect [scan_output_net $port]
    set port_box [[$block findBTerm $port] getBBox]
    $gate setLocation [$port_box xMin] [$port_box yMin]
    $gate setPlacementStatus PLACED

    puts "scan: chain $chain_index ($clock) $length flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr chain_index
  }
}
if {$longest > $scan_chain_limit} {
  puts "scan: longest chain $longest flops is over the limit of $scan_chain_limit"
}
