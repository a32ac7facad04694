# dcg routing

source [file join [file dirname [info script]] corners.tcl]
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the tree
read_db $build/4_cts.odb
read_top_sdc
source $kit_dir/setRC.tcl
source [file join [file dirname [info script]] upper_rc.tcl]
set_dont_use $kit_dont_use

# Route globally
# Signals stay on M2 to M7, since M8 and M9 carry the supply mesh and the
# tiles' bump straps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
utl::teeStringBegin
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $reports/5_route_congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\S+\s*/\s*\S+\s*/\s*(\d+)} $route_log -> overflow]} {
  error "route: no overflow figure in the global route's report"
}
puts "route: global route overflow $overflow"
if {$overflow > 0} {
  write_db $build/5_1_grt.odb
  error "route: global route overflow of $overflow, see $reports/5_route_congestion.rpt"
}

# Repair on global-route parasitics
estimate_parasitics -global_routing
set before [report_top_timing 5_grt_before $reports]
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
source [file join [file dirname [info script]] legalize.tcl]
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
global_route -end_incremental
estimate_parasitics -global_routing
set figures [report_top_timing 5_grt $reports]
dict set figures overflow $overflow

# Fill the rows
# Decap cells carry M1 obstructions, so they go in ahead of detailed routing.
set fill {}
foreach vt $kit_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose

# Route in detail
utl::teeStringBegin
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set route_log [utl::teeStringEnd]
set counts [lmap {- count} [regexp -all -inline -line {Number of violations = (\d+)} $route_log] {set count}]
if {![llength $counts]} {
  error "route: no violation count in the detailed route's report"
}
puts "route: violations by iteration: [join $counts {, }]"
dict set figures router_violations [lindex $counts end]

# Find unrouted nets
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "route: [$net getName] has no wire"
    incr unrouted
  }
}
dict set figures unrouted_nets $unrouted
write_db $build/5_route.odb
write_summary $reports/5_route.summary $figures

# Stop on a route that did not close
if {[lindex $counts end] > 0} {
  error "route: detailed routing ended with [lindex $counts end] violations (by iteration: [join $counts {, }])"
}
if {$unrouted} {
  error "route: $unrouted nets without wires"
}
