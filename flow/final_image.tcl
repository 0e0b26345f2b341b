# Picture of the finished layout

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/final.def

# cells, macros, wires and pins without the power grid and fill
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/final.png
