# dcg libraries at two corners

source [file join [file dirname [info script]] .. common asap7.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

# Read the kit and the tile's view at SS and FF
# The tile's views were each written in a session of their own, so the fast
# one carries the fast clock-to-output.
define_corners slow fast
foreach {scene corner view} {slow SS ss fast FF ff} {
  foreach vt $kit_vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $scene [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
    }
  }
  read_liberty -corner $scene $::env(DCG_TILE_VIEWS)/dcg_tile_$view.lib
}

# Read the flow constraints against the built tree
proc read_top_sdc {} {
  set ::clock_tree_built 1
  read_sdc_strict $::env(DCG_FLOW_SDC)
}

# Report setup at SS and hold at FF, and return the figures
proc report_top_timing {stage reports} {
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $reports/${stage}_hold.rpt
  set figures {}
  foreach {name scene side} {setup slow max hold fast min} {
    set found [sta::find_scene $scene]
    dict set figures ${name}_wns_ps [sta::time_sta_ui [sta::worst_slack_scene $found $side]]
    dict set figures ${name}_tns_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]]
  }
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (SS); hold WNS %.1f ps, TNS %.1f ps (FF)" \
    $stage {*}[dict values $figures]]
  return $figures
}

# Report the arrival at the top's registers and at the tiles' clock pins
# A tile's registers see its pin's arrival plus the insertion of the tile's
# own tree, which the view gives as a clock-tree path and the tree builder
# balances against.
proc report_top_clock {stage reports} {
  report_clock_skew -setup -scenes slow > $reports/${stage}_skew.rpt
  report_clock_skew -hold -scenes fast >> $reports/${stage}_skew.rpt
  set figures {}
  set latencies [dict get [::clock_arrival::latencies] clk]
  foreach scene {slow fast} {
    set arrivals {top {} tiles {}}
    dict for {pin corners} $latencies {
      set kind [expr {[[[$pin instance] cell] name] eq "dcg_tile" ? "tiles" : "top"}]
      dict lappend arrivals $kind [expr {1e12 * [dict get $corners $scene]}]
    }
    dict for {kind times} $arrivals {
      if {![llength $times]} {
        error "$stage: no $kind clock arrivals at $scene"
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      dict set figures ${kind}_insertion_${scene}_ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set figures ${kind}_skew_${scene}_ps [expr {$high - $low}]
      puts [format "%s: %s clk arrival at %s sinks %.1f to %.1f ps over %d" $stage $scene $kind $low $high [llength $times]]
    }
  }
  return $figures
}

# Write a summary of figures
proc write_summary {file figures} {
  set summary [open $file w]
  dict for {name value} $figures {
    puts $summary [format "%s %s" $name $value]
  }
  close $summary
}
