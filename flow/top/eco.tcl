# dcg post-route ECO, repair session
#
# Three repairs on the routed database after the grid-via stage: the slew and
# capacitance misses that its extraction shows, its setup and hold misses, and
# the grid's via stacks that the router could not route around. This session
# makes the first two and writes the placed, filled database with the changed
# nets unrouted (5_eco_placed.odb and its guides); eco_route.tcl routes it in
# a session of its own and repairs the vias.
# Repair at global route keeps slews a fifth under the limit, and still the
# second pass had 44 data pins over it at SS on 19 nets of 58 to 187 um, eleven
# of them a reduction entry register's QN (SDFHx1) with its scan hop (sign-off
# run top-signoff-2). repair_design on that pass's extraction (scratch run
# top-eco-1) buffered 84 nets and left 9 pins over, all on three such QN
# nets, read on the old nets' extraction; its new nets have no parasitics
# until they are routed (EST-0027), so the next extraction and sign-off judge
# the result.
# The stacks from the M2 rails to the M7 straps land on M3 every 10.8 um along
# every row; the router's own repair (-repair_pdn_vias M3) removes each grid via
# whose M3 shape a marker with a supply net touches. Every row keeps its other
# stacks, one pair every 10.8 um.

source [file join [file dirname [info script]] corners.tcl]
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the routed database and its extraction
read_db $build/5_vias.odb
source $kit_dir/setRC.tcl
source [file join [file dirname [info script]] upper_rc.tcl]
foreach scene {slow fast} {
  read_spef -corner $scene $build/5_route.spef
}
read_top_sdc
foreach scene {slow fast} {
  read_spef -corner $scene $build/5_route.spef
}
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set figures [report_top_timing 5_eco_before $reports]

# Record every cell's master and place
set block [ord::get_db_block]
set old {}
foreach inst [$block getInsts] {
  dict set old [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics
# Fill comes out first so that new buffers find room; the unchanged cells are
# locked while the new and resized ones are legalized.
remove_fillers
global_route -start_incremental
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_slew_before.rpt
repair_design -slew_margin 10 -cap_margin 10

# Output ports that repair_design leaves over their limit
# repair_design mends the pins inside the design but leaves the output ports
# as they are: on make-signoff-8's extraction scan_out[4] read 367.3 ps at
# SS against the flow's 250 ps, before and after it, driven by a BUFx16f
# about 250 um of wire away (the same driver in the same place as in
# top-eco-5, where sign-off read 356.5 ps against its 320 ps). A port over its
# limit whose driving buffer lies over 100 um from its pin gets a copy of that
# buffer halfway along; there that was scan_out[4] and three of the four
# code ports at 275 to 300 ps, each from a BUFx2 output buffer about 100 um
# of wire away (code[72], 94 um away, was left). Halving the wire takes about
# as much delay off as the copy adds.
proc buffer_slow_ports {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set section ""
  set buffered {}
  foreach line $lines {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      set section $kind
      continue
    }
    if {$section ne "slew" || ![regexp {\(VIOLATED\)} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "eco: slew line not read: $line"
    }
    set port [get_ports -quiet $name]
    if {![llength $port] || [get_property $port direction] ne "output"} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: no terminal for output $name"
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: output $name has no driving cell"
    }
    set master [[$driver getMaster] getName]
    lassign [$driver getLocation] x0 y0
    set box [$bterm getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {![regexp {^BUF} $master] || $distance <= 100} {
      puts [format "eco: %s over its slew limit, driven by %s %s %.1f um from its pin, left as it is" \
        $name $master [$driver getName] $distance]
      continue
    }
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set before [llength [$block getInsts]]
    set sta_net [get_nets -quiet [string map {\\ {}} [$net getName]]]
    if {[llength $sta_net] != 1} {
      error "eco: net [$net getName] of output $name not found by the timer"
    }
    # Named here: without names this OpenROAD crashed making one (SIGSEGV in
    # dbBlock::makeNewInstName).
    set tag [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    insert_buffer -net $sta_net -buffer_cell $master -location [list $x $y] \
      -buffer_name portbuf_$tag -net_name portnet_$tag
    if {[llength [$block getInsts]] != $before + 1} {
      error "eco: no buffer inserted before $name"
    }
    puts [format "eco: %s driven by %s %s, a copy put in at (%.1f, %.1f) um" $name $master [$driver getName] $x $y]
    lappend buffered $name
  }
  return [llength $buffered]
}
report_check_types -max_slew -violators > $reports/5_eco_slew_ports.rpt
dict set figures port_buffers [buffer_slow_ports $reports/5_eco_slew_ports.rpt]
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_slew_after.rpt
repair_timing -setup -repair_tns 100
# Flat timing reads the tiles' paths into the hub about 9 ps worse at FF
# than the tiles' views do (third pass: +5.1 ps by the views, -4.0 ps flat),
# so hold keeps 15 ps in hand.
repair_timing -hold -hold_margin 15
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old $name] && [lindex [dict get $old $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
source [file join [file dirname [info script]] legalize.tcl]
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Unroute every net whose pins changed or moved
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $old $name] && [dict get $old $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $touched] nets rerouted"
dict set figures eco_cells $changed
dict set figures eco_nets [dict size $touched]
global_route -end_incremental

# Fill the rows again
set fill {}
foreach vt $kit_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose

# Write the repaired placement with its guides for the route session
write_guides $build/5_eco_placed.guide
write_db $build/5_eco_placed.odb
write_summary $reports/5_eco_repair.summary $figures
