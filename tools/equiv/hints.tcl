# The flow's synthesis script runs unchanged but for -stages, which writes the inner stages
# that guide the proof and leaves the netlist as it is.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}
source tools/synth.tcl
