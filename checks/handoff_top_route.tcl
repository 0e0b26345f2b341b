# Routing of a small top to the abstract's pins

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set lef $::env(CHECK_LEF)
set netlist $::env(CHECK_NETLIST)
set work $::env(CHECK_WORK)
file mkdir $work
puts "handoff route: top around $lef"

# ports of the block's netlist
set file [open $netlist]
set header ""
while {[gets $file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
  append header $line "\n"
}
close $file
set port_decls [regexp -all -inline {\m(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $header]

# top with the block alone, wired port to port
set names {}
set decls {}
foreach {match direction msb lsb name} $port_decls {
  lappend names $name
  lappend decls [expr {$msb eq "" ? " $direction $name;" : " $direction \[$msb:$lsb\] $name;"}]
}
set file [open $work/route_top.v w]
puts $file "module handoff_top ([join $names {, }]);"
puts $file [join $decls "\n"]
puts $file " utr u_utr ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $lef
read_verilog $work/route_top.v
link_design handoff_top

# die around the block, with the block on the top's routing tracks
# The margins are whole multiples of the met2 and met3 pitches, so the
# block's pins stay on the top's tracks.
set master [[ord::get_db] findMaster utr]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin_x 20.24
set margin_y 20.4
set width [expr {[$master getWidth] / double($dbu) + 2 * $margin_x}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site unithd
source $platform_dir/make_tracks.tcl
set instance [[ord::get_db_block] findInst u_utr]
$instance setLocation [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}]
$instance setPlacementStatus FIRM

# top pins next to the block's, then the routes between them
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 0 -min_distance 0.5
set_routing_layers -signal met1-met4
if {[catch {
  global_route
  detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 8 -verbose 0
} message]} {
  puts "handoff route: the router stopped: $message"
  puts "HANDOFF ROUTE FAIL (router stopped)"
  exit 1
}

# every net routed, no violation left
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set violations 0
if {[file exists $work/route_drc.rpt]} {
  set file [open $work/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "handoff route: [llength [[ord::get_db_block] getNets]] nets, [llength $unrouted] unrouted, $violations violations"
if {[llength $unrouted] || $violations} {
  puts "handoff route: unrouted [lrange $unrouted 0 9]"
  puts "HANDOFF ROUTE FAIL (unrouted nets or violations)"
  exit 1
}
puts "HANDOFF ROUTE PASS"
