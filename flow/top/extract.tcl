# dcg extraction of the routed database

source [file join [file dirname [info script]] .. common asap7.tcl]
set build $::env(TOP_BUILD)

# Extract the routed database after the grid-via stage for the ECO
read_db $build/5_vias.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/5_route.spef
