# Synthesis with stages for the equivalence check

# Run the flow's synthesis script with the stages added
# The stages guide eqcheck to the register pairs. They do not change the
# netlist, which the caller compares with the flow's own to be sure that
# both came from the same run.
rename synthesize synthesize_flow
proc synthesize {args} {
    synthesize_flow {*}$args -stages $::env(EQ_STAGES)
}
source tools/synth.tcl
