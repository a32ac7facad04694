# Handoff extraction of one model of the rules

source [file join [file dirname [info script]] .. common asap7.tcl]
set model $::env(HANDOFF_MODEL)
set spef $::env(HANDOFF_SPEF)
set_thread_count $::env(HANDOFF_THREADS)

# Extract the final database
# The flow extracts model 0 as corner X; this takes any other model of the
# same rules.
read_db $::env(HANDOFF_SOURCE)
define_process_corner -ext_model_index $model X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $spef
puts "extract: $spef with model $model"
