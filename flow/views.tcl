# Run-time copies of the SRAM views
# Words: kit folder of the SRAM macros, output folder.
lassign $argv sram_dir out_dir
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
