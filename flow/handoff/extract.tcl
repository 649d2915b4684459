# Parasitics of the routed database for the hand-off

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $::env(HANDOFF_THREADS)

read_db $::env(HANDOFF_DB)

# The stack's rule file holds one model, so one extraction serves the SS, TT and FF views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $stack_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
