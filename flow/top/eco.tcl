# dcg hold and setup ECO on the routed database

source [file join [file dirname [info script]] corners.tcl]
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the routed database and its extraction
read_db $build/5_route.odb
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
set before [report_top_timing 5_eco_before $reports]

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
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old $name] && [dict get $old $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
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
puts "eco: [expr {[$block getInsts] eq {} ? 0 : [llength [$block getInsts]] - [dict size $old]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental

# Fill and route the changes
set fill {}
foreach vt $kit_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement -verbose
utl::teeStringBegin
detailed_route -output_drc $reports/5_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set route_log [utl::teeStringEnd]
set counts [lmap {- count} [regexp -all -inline -line {Number of violations = (\d+)} $route_log] {set count}]
if {![llength $counts]} {
  error "eco: no violation count in the detailed route's report"
}
puts "eco: violations by iteration: [join $counts {, }]"
write_db $build/5_eco.odb
if {[lindex $counts end] > 0} {
  error "eco: detailed routing ended with [lindex $counts end] violations"
}
