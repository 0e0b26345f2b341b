# Parasitics of a routed layout at every corner

source flow/config.tcl
set layout_def $::env(EXTRACT_DEF)
set spef_prefix $::env(EXTRACT_PREFIX)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout_def

# cut resistances of the kit
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one rule deck a corner
foreach corner {slow typical fast} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$corner_rules($corner).calibre
  write_spef ${spef_prefix}_$corner.spef
  puts "extract: $corner corner written to ${spef_prefix}_$corner.spef"
}
