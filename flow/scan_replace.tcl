# Scan flop replacement

source flow/scan_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# find the flops that a scan clock reaches
set swaps {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin_name [scan_twin_name $master_name]
  if {$twin_name eq ""} {
    continue
  }
  if {[flop_domain $inst] eq ""} {
    lappend unscanned [$inst getName]
    continue
  }
  lappend swaps [list $inst $twin_name]
}
puts "scan: [llength $swaps] flops to replace, [llength $unscanned] outside the scan clocks"
foreach name $unscanned {
  puts "scan: not replaced $name"
}

# swap each flop for its twin under the same name
# The scan data input takes the functional data net until the chains are
# stitched after placement, so timing is unchanged meanwhile.
set missing {}
foreach swap $swaps {
  lassign $swap inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || $twin eq ""} {
    lappend missing $twin_name
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend connections [list [[$iterm getMTerm] getName] $net]
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  set data_net ""
  foreach connection $connections {
    lassign $connection pin net
    [$new findITerm $pin] connect $net
    if {$pin eq "D"} {
      set data_net $net
    }
  }
  [$new findITerm SCE] connect $scan_enable_net
  if {$data_net ne ""} {
    [$new findITerm SCD] connect $data_net
  }
}
if {[llength $missing] > 0} {
  error "scan: no twin in the library for [lsort -unique $missing]"
}
puts "scan: replaced [llength $swaps] flops"
