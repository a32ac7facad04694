# dcg detailed routing

source [file join [file dirname [info script]] .. common asap7.tcl]
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the global route
read_db $build/5_1_grt.odb
read_guides $build/5_1_grt.guide
set_routing_layers -signal M2-M7 -clock M4-M7

# Route in detail
# The first run's router reached 47 markers by its sixth pass and then grew
# to 44 GB over the next ones, so it stops after ten passes.
utl::teeStringBegin
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter 10
set route_log [utl::teeStringEnd]
set counts [lmap {- count} [regexp -all -inline -line {Number of violations = (\d+)} $route_log] {set count}]
if {![llength $counts]} {
  error "route: no violation count in the detailed route's report"
}
puts "route: violations by iteration: [join $counts {, }]"
set figures {}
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
set summary [open $reports/5_route.summary w]
dict for {name value} $figures {
  puts $summary "$name $value"
}
close $summary

# Stop on a route that did not close
if {[lindex $counts end] > 0} {
  error "route: detailed routing ended with [lindex $counts end] violations (by iteration: [join $counts {, }])"
}
if {$unrouted} {
  error "route: $unrouted nets without wires"
}
