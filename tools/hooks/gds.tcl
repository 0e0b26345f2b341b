# GDS with the layouts of the kit's cells and SRAMs

write_gds -tech $::klayout_tech -cells [concat [list $::cell_gds] $::sram_gds] $::build_dir/final.gds
