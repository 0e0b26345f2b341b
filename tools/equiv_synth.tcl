# Synthesis with stages for the equivalence check

# RTL folder, constraints, output folder and threads, as for synth.tcl
lassign $argv rtl_dir sdc_file out_dir threads

# the flow's script, whose synthesis also writes the inner stages
# The stages guide the equivalence search and leave the netlist as it is, so
# synth.v here matches the flow's byte for byte.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize -stages $::out_dir/stages {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
