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
# In top-route-3 every marker left after the sixth pass was a short on M3
# between a signal and a grid via stack (26, 25, 25), and the ninth pass took
# 28 minutes and 39 GB to clear them. The router stops after eight passes
# (iterations 0 to 7), and the next stage (pdn_vias.tcl) removes the grid
# vias under such markers. With -droute_end_iter 8 it ran a ninth, the
# router's stubborn-tiles iteration: in make-signoff-8 it left 46 markers
# at 46, and in make-signoff-7 and make-signoff-9 the kernel killed it at
# 44.5 and 44.9 GB of the machine's 47 (the second with nothing beside it).
utl::teeStringBegin
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter 7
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

# Count the markers that the grid-via stage can clear
set supply 0
set other 0
set stream [open $reports/5_route_drc.rpt]
set sources ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
  } elseif {[regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]} {
    if {$layer eq "M3" && [regexp {net:(VDD|VSS)\M} $sources]} {
      incr supply
    } else {
      incr other
    }
  }
}
close $stream
if {$supply + $other != [lindex $counts end]} {
  error "route: the marker report holds [expr {$supply + $other}] markers, the router counted [lindex $counts end]"
}
puts "route: $supply markers on M3 against a supply, $other others"
set summary [open $reports/5_route.summary a]
puts $summary "supply_markers_m3 $supply"
close $summary

# Stop on a route that did not close
if {$other > 0} {
  error "route: detailed routing ended with $other markers that are not on M3 against a supply (by iteration: [join $counts {, }])"
}
if {$unrouted} {
  error "route: $unrouted nets without wires"
}
