# Run-time copies of the layout views
# Words: kit folder of the SRAM macros, output folder, cell LEF of the platform.
lassign $argv sram_dir out_dir cell_lef
file mkdir $out_dir
set pin_max_transition 0.4

foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  # ease the 40 ps slew limit of the address, mask and control pins
  # No kit cell meets 40 ps at the slow corner, so repair would stop on it.
  # These pins keep a limit of their own, 0.4 ns, so repair buffers the nets
  # into them while the rest of the design keeps the kit's 1.5 ns.
  set in [open $sram_dir/lib/${name}_TT_1p8V_25C.lib]
  set out [open $out_dir/$name.lib w]
  set group ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(bus|pin)\((\w+)} $line -> kind group_name]} {
      if {$kind eq "bus" || ![string match {*\[*} $line]} {
        set group $group_name
      }
    }
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      puts $out "        max_transition : $pin_max_transition ;"
      continue
    }
    puts $out $line
    if {$group in {csb0 web0 csb1} && [regexp {^\s*direction\s*:\s*input\s*;} $line]} {
      puts $out "        max_transition : $pin_max_transition ;"
    }
  }
  close $in
  close $out

  # give every input pin a gate area
  # The kit's LEF has none, so nets into the macro could break the antenna
  # rule unseen by the router's check.
  set in [open $sram_dir/lef/$name.lef]
  set out [open $out_dir/$name.lef w]
  while {[gets $in line] >= 0} {
    puts $out $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      puts $out "      ANTENNAGATEAREA 0.06 ;"
    }
  }
  close $in
  close $out
}

# add the contacts that the cell LEF leaves out of some pins
# These pins join two li1 landings by a met1 strap. The cells' GDS has an
# mcon on each landing, but the LEF lists it on only one, so the router put
# its own contact on the other, 0.125 um off the cell's, and the merged mcon
# broke ct.1_b (0.295 um against 0.17 um) in 18 sdfstp_1 flops of route-7.
# Rows: cells, pin, port counted from 1, mcon from the cells' GDS.
set missing_cuts {
  sky130_fd_sc_hd__sdfs[bt]p_*    SET_B   1 {6.640 1.445 6.810 1.615}
  sky130_fd_sc_hd__sdfr[bt][pn]_* RESET_B 1 {6.505 0.765 6.675 0.935}
  sky130_fd_sc_hd__dfr[bt][pn]_*  RESET_B 1 {3.805 0.765 3.975 0.935}
  sky130_fd_sc_hd__dlclkp_2       CLK     2 {5.210 1.105 5.380 1.275}
}
set in [open $cell_lef]
set out [open $out_dir/[file tail $cell_lef] w]
set macro ""
set pin ""
set port 0
set added {}
while {[gets $in line] >= 0} {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    set pin ""
  } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    set port 0
  } elseif {[regexp {^\s+END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s+PORT\s*$} $line]} {
    incr port
  } elseif {$pin ne "" && $port > 0 && [regexp {^\s+END\s*$} $line]} {
    foreach {cells cut_pin cut_port cut} $missing_cuts {
      if {[string match $cells $macro] && $pin eq $cut_pin && $port == $cut_port} {
        puts $out "      LAYER mcon ;"
        puts $out "        RECT $cut ;"
        lappend added $cells
      }
    }
  }
  puts $out $line
}
close $in
close $out

# stop if a row found no pin, since the platform's LEF has then changed
foreach {cells cut_pin cut_port cut} $missing_cuts {
  if {$cells ni $added} {
    error "views: no $cut_pin port $cut_port of $cells in $cell_lef"
  }
}
puts "views: [llength $added] contacts added to the cell LEF"
