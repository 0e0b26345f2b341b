# Faulty layouts and netlists for the project's own checks
# Words: placed DEF, stitched netlist, synthesized netlist, output folder.

lassign $argv placed_def stitched_netlist synth_netlist out_dir
file mkdir $out_dir

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  puts "cases: wrote $file"
}

# Change one pin connection of one instance, found by the start of its name.
proc rewire {text name_pattern pin value} {
  set start [string first $name_pattern $text]
  if {$start < 0} {
    error "cases: no instance $name_pattern"
  }
  set end [string first ");" $text $start]
  set body [string range $text $start $end]
  if {![regsub "\\.$pin\\(\[^)\]*\\)" $body ".$pin\($value\)" changed]} {
    error "cases: $name_pattern has no pin $pin"
  }
  puts "cases: $name_pattern .$pin now $value"
  return [string replace $text $start $end $changed]
}

# floorplan: a macro turned, one moved into its neighbour's channel, a pin on met5
set text [read_text $placed_def]
if {![regsub {(- u_tap_engine\.u_echo_bank_0\.u_macro \S+ \+ FIXED \( \d+ \d+ \)) N ;} $text {\1 FS ;} text]} {
  error "cases: echo bank 0 not found"
}
if {![regexp {(- u_tap_engine\.u_echo_bank_1\.u_macro \S+ \+ FIXED \( )(\d+)( \d+ \) N ;)} $text -> head x tail]} {
  error "cases: echo bank 1 not found"
}
regsub {(- u_tap_engine\.u_echo_bank_1\.u_macro \S+ \+ FIXED \( )(\d+)( \d+ \) N ;)} $text "\\1[expr {$x - 10120}]\\3" text
if {![regsub {(- net_btx_valid \+ NET net_btx_valid[^;]*?\+ LAYER )met\d} $text {\1met5} text]} {
  error "cases: pin net_btx_valid not found"
}

# the flop at the end of chain 7 renamed as a synchronizer's first stage
# walk back from the scan output gate through repair buffers to the flop
proc net_line {text load} {
  set at [string first "( $load )" $text [string first "\nNETS " $text]]
  if {$at < 0} {
    return ""
  }
  set from [string last "\n    - " $text $at]
  set to [string first ";" $text $at]
  return [string range $text $from $to]
}
set load "scan_out_gate_7 A"
set tail_flop ""
for {set step 0} {$step < 10 && $tail_flop eq ""} {incr step} {
  set line [net_line $text $load]
  if {[regexp {\( (\S+) Q \)} $line -> tail_flop]} {
    break
  }
  if {![regexp {\( (\S+) X \)} $line -> buffer]} {
    break
  }
  set load "$buffer A"
}
if {$tail_flop eq ""} {
  error "cases: end of chain 7 not found"
}
set text [string map [list $tail_flop "u_host_if.u_fault_sync.meta"] $text]
puts "cases: $tail_flop renamed u_host_if.u_fault_sync.meta"
write_text $out_dir/floorplan_faults.def $text

# scan: one clk_host scan flop that does not shift, because its scan enable is tied low
set text [read_text $stitched_netlist]
set text [rewire $text "\\u_host_if.reg_ack" SCE "1'b0"]
write_text $out_dir/scan_enable_cut.v $text

# clock controller: the clk_dsp pulse gate always open
write_text $out_dir/occ_gate_open.v [rewire [read_text $stitched_netlist] "\\u_occ_dsp.u_pulse_gate.u_cell " GATE "1'b1"]

# unknown output: the reg_ack register without reset, holding its own value
set text [read_text $synth_netlist]
set text [rewire $text "\\u_host_if.reg_ack" RESET_B "1'b1"]
set text [rewire $text "\\u_host_if.reg_ack" D "reg_ack"]
write_text $out_dir/xprop_ack_unreset.v $text
