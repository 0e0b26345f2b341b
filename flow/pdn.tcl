# Power grid

# supplies of cells, taps and SRAMs
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net $power_net -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails on met1, met4 straps over the core and met5 straps over the whole
# die. The met5 straps are the block's supply pins, at the pitch of the
# chip grid above.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings on met4 meet the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -orient {R0} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
