set stages $::env(EQCHECK_STAGES)

# STAGES
# The flow's own script runs unchanged, with synthesize writing its inner
# stages for the checker. Stages and thread count leave the netlist as it
# is, so the stages also describe the flow's netlist.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::stages
}
rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
    set_thread_count_plain 4
}

source $::env(EQCHECK_SYNTH_SCRIPT)
