# Synthesis as in synth.tcl, keeping the inner stages as hints for the equivalence check
#   gatesyn tools/synth_stages.tcl; EQUIV_STAGES names the folder

# The stages leave the netlist as it is, so it can be compared with the flow's.
rename synthesize synthesize_as_flow
proc synthesize {args} {
    synthesize_as_flow -stages $::env(EQUIV_STAGES) {*}$args
}

source tools/synth.tcl
