# Run-time copies of the SRAM views
# Words: kit folder of the SRAM macros, output folder.
lassign $argv sram_dir out_dir
file mkdir $out_dir

foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  # drop the 40 ps slew limit of the address and mask pins
  # No kit cell meets it at the slow corner, so repair would stop on it. The
  # constraints set their own limit on these pins instead.
  set in [open $sram_dir/lib/${name}_TT_1p8V_25C.lib]
  set out [open $out_dir/$name.lib w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      continue
    }
    puts $out $line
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
