# dcg post-route ECO, route session
#
# Routes the database that eco.tcl wrote (5_eco_placed.odb, with its changed
# nets unrouted and their guides) in a session of its own, and repairs the
# grid's via stacks that the router shorted.
# The first hub-feed pass (scratch run top-hub-3) routed in the repair's own
# session and stopped twelve minutes in with DRT-1231, a pin without an access
# point on a register whose nets the ECO had not touched; routed again in that
# session, whose router kept its half-done work, it ended with 2,055 markers.
# So the route has a session of its own, and eco_route.sh, which runs it,
# starts a new one from the same database when it stops so, with every net of
# the stopping pin's cell unrouted as well. ECO_UNROUTE_PINS names a file of
# such pins, one a line, which may be empty.

source [file join [file dirname [info script]] .. common asap7.tcl]
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $build/5_eco_placed.odb
read_guides $build/5_eco_placed.guide
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Figures of the repair session
set figures {}
set stream [open $reports/5_eco_repair.summary]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+) (.*)$} $line -> name value]} {
    error "eco_route: unparsed line in 5_eco_repair.summary: $line"
  }
  dict set figures $name $value
}
close $stream
if {![dict exists $figures eco_cells]} {
  error "eco_route: 5_eco_repair.summary has no eco_cells"
}

# Unroute the cells of the pins that stopped an earlier route session
set pins {}
set stream [open $::env(ECO_UNROUTE_PINS)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend pins [string trim $line]
  }
}
close $stream
set unrouted_again 0
foreach pin $pins {
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$cut < 1 || $inst eq "NULL"} {
    error "eco_route: no cell for pin $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted_again
    }
  }
}
puts "eco_route: [llength $pins] pins named by earlier sessions, $unrouted_again nets unrouted with them"

# Unroute the nets of the markers that ended an earlier route session
# On make-signoff-8 the first session ended with two markers after its last
# pass, a short on M2 between two accumulator nets and one on M3 between a
# reset net and a supply rail, away from any grid via; the router had taken
# them from 4 to 2 and held them there for two passes. ECO_UNROUTE_NETS names
# the signal nets of such markers, one a line, which a new session routes
# again.
set marker_nets {}
set stream [open $::env(ECO_UNROUTE_NETS)]
while {[gets $stream line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend marker_nets [string trim $line]
  }
}
close $stream
set unrouted_markers 0
foreach name $marker_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted_markers
  }
}
puts "eco_route: [llength $marker_nets] nets named by earlier sessions' markers, $unrouted_markers of them unrouted"
dict set figures route_sessions $::env(ECO_SESSION)
dict set figures nets_unrouted_for_access $unrouted_again
dict set figures nets_unrouted_for_markers $unrouted_markers

# A count of an earlier flow's second route session must not stand for this one
file delete $reports/5_eco_drc_after.rpt $reports/5_eco_marker.nets
proc route_eco {reports name args} {
  utl::teeStringBegin
  detailed_route -output_drc $reports/$name.rpt -drc_report_iter_step 5 -verbose 1 -repair_pdn_vias M3 {*}$args
  set route_log [utl::teeStringEnd]
  set counts [lmap {- count} [regexp -all -inline -line {Number of violations = (\d+)} $route_log] {set count}]
  if {![llength $counts]} {
    error "eco_route: no violation count in the detailed route's report"
  }
  set removed 0
  regexp -line {Removed (\d+) pdn vias on layer M3} $route_log -> removed
  puts "eco_route: violations by iteration: [join $counts {, }]; $removed grid vias removed on M3"
  return [list [lindex $counts end] $removed]
}
lassign [route_eco $reports 5_eco_drc -droute_end_iter 5] violations removed
dict set figures pdn_vias_removed $removed
dict set figures router_violations $violations

# Sort the last markers as the route stage does
# The router counts its markers before it removes the grid vias under them
# (-repair_pdn_vias M3), and a second route in the same session counts them
# again on its own copy of the old vias: on top-eco-5 that pass took 45
# minutes and reported the same three shorts twice, on M3 where the database
# no longer held any supply shape. So no second pass runs. Markers on M3
# against a supply go to the grid-via stage (pdn_vias.tcl, PDN_VIAS_STAGE eco),
# which removes any via still under them and names those that it finds none
# under; any other marker stops the stage.
set supply 0
set other 0
set marker_nets_now {}
set stream [open $reports/5_eco_drc.rpt]
set sources ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
  } elseif {[regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]} {
    if {$layer eq "M3" && [regexp {net:(VDD|VSS)\M} $sources]} {
      incr supply
    } else {
      incr other
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni {VDD VSS}} {
        lappend marker_nets_now $name
      }
    }
  }
}
close $stream
# The signal nets of every marker, for eco_route.sh's next session, which
# runs only when a marker other than one on M3 against a supply is left; the
# M3 short between cfg_rst_n and VDD there lay on no grid via, so the grid-via
# stage could not remove it, and such a net is routed again with the rest.
set stream [open $reports/5_eco_marker.nets w]
foreach name [lsort -unique $marker_nets_now] {
  puts $stream $name
}
close $stream
if {$supply + $other != $violations} {
  error "eco_route: the marker report holds [expr {$supply + $other}] markers, the router counted $violations"
}
puts "eco_route: $supply markers on M3 against a supply, $other others"
dict set figures supply_markers_m3 $supply

# Find unrouted nets
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco_route: [$net getName] has no wire"
    incr unrouted
  }
}
dict set figures unrouted_nets $unrouted
write_db $build/5_eco.odb
set summary [open $reports/5_eco.summary w]
dict for {name value} $figures {
  puts $summary "$name $value"
}
close $summary

# Stop on a route that did not close
if {$other > 0} {
  error "eco_route: detailed routing ended with $other markers that are not on M3 against a supply"
}
if {$unrouted} {
  error "eco_route: $unrouted nets without wires"
}
