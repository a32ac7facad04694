# dcg final database

source [file join [file dirname [info script]] corners.tcl]
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Write the final database
# Extraction drops the router's patches, so the database and DEF are written
# before it.
read_db $::env(TOP_FINAL_SOURCE)
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef

# Annotate both corners
# Port budgets follow the tree's arrivals, so the SDC comes after the
# parasitics, and its output load needs them read once more.
source $kit_dir/setRC.tcl
source [file join [file dirname [info script]] upper_rc.tcl]
foreach scene {slow fast} {
  read_spef -corner $scene $build/6_final.spef
}
read_top_sdc
foreach scene {slow fast} {
  read_spef -corner $scene $build/6_final.spef
}
set figures [report_top_timing 6_final $reports]
set figures [dict merge $figures [report_top_clock 6_final $reports]]

# Count the top's own cells
# Fill, decap and taps are left out, as in the placement's figures.
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
dict set figures cells $cells
dict set figures cell_area_um2 $area
dict set figures slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "final: %d cells of the top's own, %.1f um2, %.1f%% SLVT" $cells $area [dict get $figures slvt_pct]]
write_summary $reports/6_final.summary $figures

# Run checks
set failures 0
incr failures [check_constraints]
incr failures [check_legal_placement]
incr failures [check_supplies {VDD VSS}]
if {$failures} {
  error "final: $failures checks failed"
}
