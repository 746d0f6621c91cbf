# The flow's synthesis script runs unchanged, with -stages added to its synthesize call, so that the
# stages belong to the same netlist as the flow's
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(STAGES_DIR)
}

source tools/synth.tcl
