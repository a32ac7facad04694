# Flat timing, one mode at one corner

source [file join [file dirname [info script]] metrics_common.tcl]
set mode $::env(METRICS_MODE)
set corner $::env(METRICS_CORNER)
set reports $::env(METRICS_REPORTS)
file mkdir $reports

# Read the flat design
set tiles [read_flat $corner]

# Read the top's constraints for the mode
# Port budgets follow the tree's mean arrival, so the SDC comes after the
# parasitics and the clocks are propagated while it is read.
set ::clock_tree_built 1
read_strict read_sdc $::env(METRICS_SDC)
puts "flat_timing: read $::env(METRICS_SDC)"

# Hold SE at 0 on every clock gate in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every register behind a gate unclocked. The clock reaches them the
# same way with SE at 0, and only the gates' own enable check changes.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  puts "flat_timing: SE held at 0 on [llength $gates] clock gates"
}
set_propagated_clock [all_clocks]

# Count unclocked registers
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
if {$unclocked} {
  error "flat_timing: $unclocked register clock pins have no clock in $mode mode"
}

# Report setup and hold
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/flat_${mode}_$corner.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/flat_${mode}_$corner.hold.rpt
# List the 50 worst setup endpoints, one path each, for the review by group
# (scripts/setup_groups.py)
set worst [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1]
set stream [open $reports/flat_${mode}_$corner.worst50.tsv w]
puts $stream "slack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock"
foreach path $worst {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $stream [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] [get_full_name $start] [get_full_name $end] \
    [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]]
}
close $stream
puts "flat_timing: [llength $worst] worst setup endpoints in $reports/flat_${mode}_$corner.worst50.tsv"
set figures {}
foreach {name side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e-3} {
    error "flat_timing: no $name check is constrained in $mode mode"
  }
  dict set figures ${name}_wns_ps [expr {1e12 * $worst}]
  dict set figures ${name}_tns_ps [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
}
puts [format "flat_timing: figures mode %s corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $mode $corner {*}[dict values $figures]]
