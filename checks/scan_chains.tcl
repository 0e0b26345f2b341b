# Chain lengths of a netlist

set script_dir [file dirname [info script]]
source [file join $script_dir chains.tcl]

set netlist $::env(CHECK_NETLIST)
set output $::env(CHECK_OUTPUT)

# read the netlist on the kit's views
puts "scan chains: reading $netlist"
if {![file readable $netlist]} {
  puts "scan chains: cannot read $netlist"
  puts "SCAN CHAINS FAIL"
  exit 1
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [glob $kit/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef] {
  read_lef $lef
}
read_verilog $netlist
link_design utr
set block [ord::get_db_block]

# one chain for each bit of scan_in, and a scan_out bit for each
set chain_count 0
set out_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    incr chain_count
  } elseif {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
    incr out_count
  }
}
puts "scan chains: $chain_count scan inputs, $out_count scan outputs"
if {$chain_count == 0 || $chain_count != $out_count} {
  puts "SCAN CHAINS FAIL (scan inputs and outputs do not pair up)"
  exit 1
}

# Verilog name of an instance: the database escapes brackets, Verilog escapes the whole name
proc verilog_name {inst} {
  return "\\[string map {\\ {}} [$inst getName]] "
}

# trace each chain and write the chain count, its length and polarity as
# plusargs, and each chain flop's clock pin for the bench's clock path check
# and ideal clocks
set handle [open $output w]
set clock_dir [file dirname $output]
set count_handle [open [file join $clock_dir scan_chains.svh] w]
puts $count_handle "localparam int CHAINS = $chain_count;"
close $count_handle
set check_handle [open [file join $clock_dir clock_check.svh] w]
set force_handle [open [file join $clock_dir clock_force.svh] w]
set faults 0
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [trace_chain $block "scan_in\[$index\]" 100000]
  set length [llength [dict get $chain flops]]
  set end [dict get $chain end]
  set inverted [dict get $chain inverted]
  puts [format "scan chains: chain %d %5d flops to %s%s" $index $length $end [expr {$inverted ? ", inverted" : ""}]]
  if {$end ne "scan_out\[$index\]" || $length == 0} {
    incr faults
  }
  puts $handle "+length$index=$length +inverted$index=$inverted"
  foreach flop [dict get $chain flops] {
    set pin "dut.[verilog_name $flop].CLK"
    puts $check_handle "if ($pin !== level) misses++;"
    puts $force_handle "force $pin = scan_clk;"
  }
}
close $handle
close $check_handle
close $force_handle
if {$faults > 0} {
  puts "SCAN CHAINS FAIL ($faults chains do not reach their scan output)"
  exit 1
}
puts "SCAN CHAINS PASS"
