# Hand-off views of the block

source flow/config.tcl
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# corners: kit library, extraction rules and view name
set corners [dict create \
  ss [list $slow_lib max ss_100C_1v60] \
  tt [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib nom tt_025C_1v80] \
  ff [list $fast_lib min ff_n40C_1v95]]

# one corner and one mode a session
# With several corners loaded, the fast timing model takes the slow corner's
# clock-to-output and hides hold misses at the top, so each corner's views
# come from a session that knows only that corner's library.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
if {![dict exists $corners $corner]} {
  error "HANDOFF_CORNER is $corner, not one of [dict keys $corners]"
}
if {$mode ni {func shift capture}} {
  error "HANDOFF_MODE is $mode, not one of func, shift or capture"
}
lassign [dict get $corners $corner] corner_lib rc_model corner_name
set view ${mode}_$corner_name
puts "handoff: $mode mode at $corner_name"

# views of this corner alone
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $corner_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# parasitics of the routed wires, as the flow extracted them at each corner
# The flow's last step extracts the final layout with the kit's rule deck of
# each corner and its via resistances, as sign-off does; the layout tool's
# own extraction differs from sign-off's by about 20% a net.
array set flow_corners {ss slow tt typical ff fast}
set spef $handoff_dir/utr_$corner_name.spef
if {$mode eq "func"} {
  file copy -force $build_dir/final_$flow_corners($corner).spef $spef
}
read_spef $spef

# mode constraints without the input drivers
# The timing model counts a port's driving cell into every arc from that
# port, clock ports included, and the top drives the ports with cells of its
# own. The SDC's set_driving_cell lines are skipped while it is read.
set ::clock_tree_built 1
set skipped_drivers {}
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
  lappend ::skipped_drivers $args
}
set failed [catch {read_sdc constraints/$mode.sdc} message options]
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
if {$failed} {
  error $message [dict get $options -errorinfo]
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# timing model of the mode, before its output arcs are derated
file mkdir $handoff_dir/work
write_timing_model -library_name utr_$view -cell_name utr $handoff_dir/work/utr_$view.lib

# drivers as the constraints have them, for the port constraints
# Without a driver the clock port sees an ideal edge, and the trees are
# faster than with the drivers that sign-off and the top give them.
foreach driver $skipped_drivers {
  set_driving_cell {*}$driver
}

# early and late clock arrival at a pin, rising edge
# The timer puts a port's driver delay on the wire to its loads, so the
# clock port's own arrival is read at the first of those.
proc clock_arrival {object clock} {
  with_output_to_variable text {report_arrival -digits 6 $object}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $object]:\n$text"
  }
  return [list $early $late]
}

# early and late clock arrival at a register's clock pin, from the clock port
proc insertion {pin clock} {
  lassign [clock_arrival [get_pins $pin] $clock] early late
  set source [get_full_name [get_property [get_clocks $clock] sources]]
  set port_early Inf
  set port_late Inf
  foreach load [get_pins -of_objects [get_nets -of_objects [get_ports $source]] -filter "direction == input"] {
    lassign [clock_arrival $load $clock] load_early load_late
    set port_early [expr {min($port_early, $load_early)}]
    set port_late [expr {min($port_late, $load_late)}]
  }
  return [list [expr {$early - $port_early}] [expr {$late - $port_late}]]
}

# Port constraints for a top that places the block from its abstract and
# timing model. Budgets that count from a register nearest the mean clock
# arrival count from the block's clock pin instead, so that the top's own
# latency to the pin is counted. The register's clock arrival is added to an
# input delay, which launches later, and taken from an output delay, whose
# capture comes later. The timer takes a reference pin's late arrival for
# every -max delay and its early arrival for every -min delay, so the same
# sides are used here.
# Lines that name the block's cells, pins or libraries, the derates, which
# the model already carries, and the drivers, which are the top's, are left out.
set written $handoff_dir/work/utr_$view.sdc
write_sdc -digits 4 $written
set file [open $written]
set text [read $file]
close $file
regsub -all {\\\n\s*} $text { } text

set kept {}
set bounds {}
set moved 0
set dropped 0
set arrivals [dict create]
set derates [dict create]
foreach line [split $text "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "current_design*" $line]} {
    continue
  }
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line \
      -> command delay head pin tail]} {
    regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $head -> clock
    set source [get_full_name [get_property [get_clocks $clock] sources]]
    if {![dict exists $arrivals $pin]} {
      dict set arrivals $pin [list $clock [insertion $pin $clock]]
    }
    lassign [lindex [dict get $arrivals $pin] 1] early late
    set late_side [string match "*-max*" "$head $tail"]
    set arrival [expr {$late_side ? $late : $early}]
    if {$command eq "set_output_delay"} {
      set arrival [expr {-$arrival}]
    }
    set delay [format %.4f [expr {$delay + $arrival}]]
    lappend kept "$command $delay $head-reference_pin \[get_ports {$source}\]$tail"
    incr moved
    continue
  }
  if {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side factor]} {
    dict set derates $side $factor
  }
  if {[regexp {^set_max_delay -ignore_clock_latency .*get_ports} $line]} {
    lappend bounds $line
    continue
  }
  if {[regexp {get_pins|get_cells|get_nets|get_lib_cells|set_timing_derate|set_driving_cell} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}

# Bounds on the asynchronous ports, for each port from the block's clock pin
# The model checks an input against the clock pin, so its arc holds the
# capturing register's early clock arrival, and its clock-to-output arc holds
# the launching register's late arrival. The block's bound ignores clock
# latency, so at the top it is written less that early arrival on an input
# and plus that late arrival on an output, from the register of the port's
# worst bounded path. Inner pins of a bound are left to the model's arc.
set bounded 0
set bound_lines {}
foreach line $bounds {
  regexp {(\S+)\s*$} $line -> bound
  foreach port [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
    if {[string match "get_ports*" $port]} {
      continue
    }
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    if {$input} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay max]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay max]
    }
    if {![llength $ends]} {
      error "no bounded path through $port for: $line"
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 1]
    set end [get_property $worst [expr {$input ? "endpoint" : "startpoint"}]]
    set register [get_pins -of_objects [get_cells -of_objects $end] -filter is_register_clock]
    if {[llength $register] != 1} {
      error "no register clock pin at [get_full_name $end], the end of the bound on $port"
    }
    set clock [get_name [lindex [get_property $register clocks] 0]]
    set register [get_full_name $register]
    lassign [insertion $register $clock] early late
    if {$input} {
      set figure [expr {$bound - $early}]
      set side -from
    } else {
      set figure [expr {$bound + $late}]
      set side -to
    }
    lappend bound_lines [format "# %s bound %.4f ns from %s (%s)" $port $bound $register $clock]
    lappend kept [format "set_max_delay %.4f -ignore_clock_latency %s \[get_ports {%s}\]" $figure $side $port]
    incr bounded
  }
}

set file [open $handoff_dir/utr_$view.sdc w]
puts $file "# utr $mode mode at $corner_name, port constraints"
puts $file "#"
puts $file "# Written by flow/handoff.tcl from constraints/$mode.sdc on the routed"
puts $file "# block. Input and output delays count from the clock at the block's clock"
puts $file "# pin: an input delay is the budget plus the reference register's clock"
puts $file "# arrival at this corner, an output delay the budget less that arrival,"
puts $file "# the late arrival for -max and the early one for -min. The arrivals"
puts $file "# count from the clock port driven by sky130_fd_sc_hd__buf_4, as the"
puts $file "# block's constraints drive it."
puts $file "# Name your instance's clock pin in place of each reference port: a port as"
puts $file "# reference loses its driver delay in OpenSTA. Derates and the block's inner"
puts $file "# exceptions are in the timing model utr_$view.lib."
puts $file "# A bound on an asynchronous port (set_max_delay -ignore_clock_latency) is"
puts $file "# the block's bound less the capturing register's early clock arrival on an"
puts $file "# input, and plus the launching register's late arrival on an output,"
puts $file "# because the model's arcs count from the clock pin and hold those arrivals."
dict for {pin arrival} $arrivals {
  lassign $arrival clock times
  puts $file [format "# %s reference register %s, clock arrival %.4f ns early, %.4f ns late" $clock $pin {*}$times]
}
if {[llength $bound_lines]} {
  puts $file [join $bound_lines "\n"]
}
puts $file [join $kept "\n"]
close $file
puts "handoff: utr_$view.sdc with $moved port delays moved to the clock pins, $bounded port bounds, $dropped inner lines left out"

# Clock-to-output arcs of the model, with the block's derates
# The model writer puts the derates into the input arcs but leaves each
# clock-to-output arc at the undivided delay of clock tree and data path,
# which launched outputs up to 0.69 ns too early for setup and too late for
# hold at ss. Every output has an early arc (the group with an sdf_cond) and
# a late one, which a top's timer takes for hold and setup, so the early
# arcs are scaled by the early derate and the late ones by the late derate.
# Transitions and the input arcs stay as written.
if {![dict exists $derates late] || ![dict exists $derates early]} {
  error "no design-wide late and early derate in $written"
}
set file [open $handoff_dir/work/utr_$view.lib]
set model [split [read $file] "\n"]
close $file
set lines {}
set group {}
set scaled [dict create early 0 late 0]
set note [format "  /* Clock-to-output arcs derated by flow/handoff.tcl, early %s and late %s. */" \
  [dict get $derates early] [dict get $derates late]]
foreach line $model {
  if {![llength $group] && [regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
    set group [list $line]
    continue
  }
  if {![llength $group]} {
    lappend lines $line
    if {[string match "library (*" $line]} {
      lappend lines $note
    }
    continue
  }
  lappend group $line
  if {$line ne "$indent\}"} {
    continue
  }
  set text [join $group "\n"]
  if {![regexp {timing_type : (rising|falling)_edge;} $text]} {
    lappend lines {*}$group
    set group {}
    continue
  }
  set side [expr {[string match "*sdf_cond :*" $text] ? "early" : "late"}]
  set factor [dict get $derates $side]
  set table ""
  foreach entry $group {
    if {[regexp {^\s*(\w+)\(\w*\) \{$} $entry -> name]} {
      set table $name
    } elseif {$table in {cell_rise cell_fall} && [regexp {^\s*(values\()?"} $entry]} {
      set entry [regsub -all {\-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?} $entry {[format %.5f [expr {\0 * $factor}]]}]
      set entry [subst -nobackslashes -novariables $entry]
    }
    lappend lines $entry
  }
  dict incr scaled $side
  set group {}
}
if {[dict get $scaled early] != [dict get $scaled late]} {
  error "the model has [dict get $scaled early] early and [dict get $scaled late] late clock-to-output arcs"
}
set file [open $handoff_dir/utr_$view.lib w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "handoff: utr_$view.lib with [dict get $scaled late] clock-to-output arcs derated late ([dict get $derates late]) and early ([dict get $derates early])"
if {$mode ne "func" || $corner ne "ss"} {
  exit
}

# abstract with the signal pins and the met5 supply pins
write_abstract_lef -bloat_occupied_layers $handoff_dir/work/utr.lef

# intervals of a range that no pin interval covers
proc free_intervals {low high taken} {
  set free {}
  set start $low
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval from to
    if {$from > $start} {
      lappend free [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend free [list $start $high]
  }
  return $free
}

# Obstructions over the whole die on every layer in use, cut back at each
# signal pin by the layer's spacing, so a wire of the top can land on the pin.
# The router of the top merges the obstructions into one wide shape and keeps
# the wide-metal spacing to it, with which it found no access point on the
# pins. The obstructions therefore carry the layer's minimum width as their
# design rule width: near the pins the block has only signal wires.
# The met5 straps are supply pins and carry no obstruction, and no other
# metal of the block lies on met5.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign $die_box die_x0 die_y0 die_x1 die_y1
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
        error "net [$net getName] has metal on met5, which the abstract leaves open"
      }
    }
  }
}

set pins_by_layer [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend pins_by_layer [[$box getTechLayer] getName] $rect
    }
  }
}

set file [open $handoff_dir/work/utr.lef]
set lef [read $file]
close $file
set obs_at [string first "\n  OBS\n" $lef]
set end_at [string first "\nEND utr" $lef]
if {$obs_at < 0 || $end_at < $obs_at} {
  error "no obstruction section in the written abstract"
}
set layers [regexp -all -inline {LAYER (\S+) ;} [string range $lef $obs_at $end_at]]
set obs "\n  OBS\n"
foreach {match layer} $layers {
  if {$layer eq "met5"} {
    continue
  }
  set rects {}
  if {![dict exists $pins_by_layer $layer]} {
    lappend rects $die_box
  } else {
    set spacing [[$tech findLayer $layer] getSpacing]
    set depth 0
    set edges [dict create bottom {} top {} left {} right {}]
    foreach rect [dict get $pins_by_layer $layer] {
      lassign $rect x0 y0 x1 y1
      if {$y0 == $die_y0} {
        dict lappend edges bottom [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
        set depth [expr {max($depth, $y1 - $y0)}]
      } elseif {$y1 == $die_y1} {
        dict lappend edges top [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
        set depth [expr {max($depth, $y1 - $y0)}]
      } elseif {$x0 == $die_x0} {
        dict lappend edges left [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
        set depth [expr {max($depth, $x1 - $x0)}]
      } elseif {$x1 == $die_x1} {
        dict lappend edges right [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
        set depth [expr {max($depth, $x1 - $x0)}]
      } else {
        error "a pin on $layer at $rect is not on the die edge"
      }
    }
    set depth [expr {$depth + $spacing}]
    lappend rects [list [expr {$die_x0 + $depth}] [expr {$die_y0 + $depth}] \
      [expr {$die_x1 - $depth}] [expr {$die_y1 - $depth}]]
    foreach {from to} [join [free_intervals $die_x0 $die_x1 [dict get $edges bottom]]] {
      lappend rects [list $from $die_y0 $to [expr {$die_y0 + $depth}]]
    }
    foreach {from to} [join [free_intervals $die_x0 $die_x1 [dict get $edges top]]] {
      lappend rects [list $from [expr {$die_y1 - $depth}] $to $die_y1]
    }
    foreach {from to} [join [free_intervals [expr {$die_y0 + $depth}] [expr {$die_y1 - $depth}] [dict get $edges left]]] {
      lappend rects [list $die_x0 $from [expr {$die_x0 + $depth}] $to]
    }
    foreach {from to} [join [free_intervals [expr {$die_y0 + $depth}] [expr {$die_y1 - $depth}] [dict get $edges right]]] {
      lappend rects [list [expr {$die_x1 - $depth}] $from $die_x1 $to]
    }
  }
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getType] eq "ROUTING"} {
    append obs [format "    LAYER %s DESIGNRULEWIDTH %.3f ;\n" $layer [expr {[$tech_layer getWidth] / double($dbu)}]]
  } else {
    append obs "    LAYER $layer ;\n"
  }
  foreach rect $rects {
    append obs "     RECT [join [lmap value $rect {format %.3f [expr {$value / double($dbu)}]}]] ;\n"
  }
}
append obs "  END"
set file [open $handoff_dir/utr.lef w]
puts -nonewline $file "[string range $lef 0 [expr {$obs_at - 1}]]$obs[string range $lef $end_at end]"
close $file
puts "handoff: utr.lef, obstructions cut back at the pins and none on met5"

# netlists, without and with the supply connections
write_verilog $handoff_dir/utr.v
write_verilog -include_pwr_gnd $handoff_dir/utr_pg.v

# layout
file copy -force $build_dir/final.gds $handoff_dir/utr.gds
