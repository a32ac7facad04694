# dcg_tile placement

set common [file normalize [file dirname [info script]]/../common]
source $common/asap7.tcl
source $common/scan_stitch.tcl
source $common/checks.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# read the floorplan
read_kit_liberty SS
read_db $build/2_floorplan.odb
set ::scan_free 1
read_sdc_strict [file dirname [info script]]/../constraints/dcg_tile.func.sdc
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# remove synthesis buffers
# Timing-driven placement buffers the netlist again from its own wires.
remove_buffers

# place globally
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set density [expr {min(0.9, $cell_area / [$core area] + 0.1)}]
puts [format "place: target density %.3f" $density]
global_placement -timing_driven -routability_driven -density $density

# stitch scan chains
scan_stitch clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}} *meta*

# buffer ports and repair
estimate_parasitics -placement
buffer_ports -inputs
# Drive every output from a BUFx4, so that the tile drives the top's wire
# itself: BUFx2 outputs on 37 fF of top wire left 357 ps at the far end at SS
# (top-signoff-6).
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design
global_connect

# legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement
write_db $build/3_place.odb
write_def $build/3_place.def

# report setup
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end > $reports/3_place_endpoints.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set violations [sta::endpoint_violation_count max]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints (SS, scan free)" \
  $wns $tns $violations]

# count cells
set counts [dict create cells 0 taps 0 flops 0 buffers 0 slvt 0]
set areas [dict create cells 0.0 taps 0.0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
  set kind [expr {[string match TAPCELL* $name] ? "taps" : "cells"}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind eq "taps"} {
    continue
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    dict incr counts flops
  }
  if {[string match BUF* $name]} {
    dict incr counts buffers
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set core_area [expr {[$core area] / 1e6}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
set placed_utilization [expr {100 * ([dict get $areas cells] + [dict get $areas taps]) / $core_area}]
puts [format "place: %d cells (%d flops, %d buffers), %.1f um2, plus %d taps" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] \
  [dict get $areas cells] [dict get $counts taps]]
puts [format "place: SLVT %.1f%% of cells" $slvt_share]
puts [format "place: utilization %.1f%% of %.1f um2 core, taps included" $placed_utilization $core_area]

# run checks
set failures 0
incr failures [check_constraints]
incr failures [check_legal_placement]
incr failures [check_macros]
incr failures [check_supplies {VDD VSS}]
incr failures [check_share SLVT $slvt_share 32.0]

# route globally for congestion
utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/3_place_congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\S+\s*/\s*\S+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "place: no overflow figure in the global route's report"
}
puts "place: global route overflow $overflow"

# write summary
set summary [open $reports/3_place.summary w]
puts $summary [format "wns_ps %.1f\ntns_ps %.1f\nfailing_endpoints %d\noverflow %d" \
  $wns $tns $violations $overflow]
puts $summary [format "cells %d\nflops %d\ncell_area_um2 %.1f\nslvt_pct %.1f\ntaps %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $areas cells] $slvt_share \
  [dict get $counts taps]]
puts $summary [format "core_area_um2 %.1f\nutilization_pct %.1f" $core_area $placed_utilization]
close $summary

if {$failures} {
  error "place: $failures checks failed"
}
