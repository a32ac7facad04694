# dcg_tile views

set common [file normalize [file dirname [info script]]/../common]
source $common/asap7.tcl
set source $::env(ABSTRACT_SOURCE)
set view $::env(ABSTRACT_VIEW)
set views $::env(TILE_BUILD)/views
file mkdir $views
set_thread_count $::env(THREADS)

# write the abstract
if {$view eq "lef"} {
  read_db $source
  write_abstract_lef -bloat_occupied_layers $views/dcg_tile.lef
  puts "abstract: $views/dcg_tile.lef from $source"
  exit
}

# write the timing model, one corner a session
# With several corners loaded, the fast model takes the slow clock-to-output.
set corner [string toupper $view]
read_kit_liberty $corner
read_db $source
source $kit_dir/setRC.tcl

# annotate parasitics and clocks by stage
# Port budgets count from the built tree, so parasitics come before the SDC.
if {![regexp {^(\d)_} [file tail $source] -> stage]} {
  error "abstract: no stage number in $source"
}
set spef [file rootname $source].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {$stage >= 4}]
# Keep the scan paths, which the top times in its shift mode.
set ::scan_free 1
set ::timing_view 1
read_sdc_strict [file dirname [info script]]/../constraints/dcg_tile.func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name dcg_tile_$view -cell_name dcg_tile $views/dcg_tile_$view.model.lib

# Correct the model for on-chip variation
# write_timing_model sets the derates aside and writes the latest arrival at
# every output, so the fast view read the tiles' outputs into the hub about
# 10 ps later than flat timing did, and the top's hold repair stopped short
# (make-signoff-2: +5.1 ps by the views, -4.0 ps flat). Each check at an input
# grows by what the derates take from its worst slack, and the fast view,
# which the top times hold against, gets the earliest arrival at each output.
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}
proc port_arrival {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}
set inputs [all_inputs -no_clocks]

# Take the derated slacks, then the nominal ones
set slacks [dict create]
foreach derated {1 0} {
  if {!$derated} {
    set_timing_derate -early 1.0 -cell_delay -net_delay
    set_timing_derate -late 1.0 -cell_delay -net_delay
  }
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {check side} {hold_rising min setup_rising max} {
        dict set slacks $derated $name $check $rf [worst_slack -${rf}_from $port -path_delay $side]
      }
    }
  }
}

# Write the corrections
set corrections [open $views/dcg_tile_$view.ocv w]
foreach port $inputs {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach check {hold_rising setup_rising} {
      set derated [dict get $slacks 1 $name $check $rf]
      set nominal [dict get $slacks 0 $name $check $rf]
      if {$derated eq "" || $nominal eq ""} {
        continue
      }
      puts $corrections [format "%s %s %s %.5f" $name $check $rf [expr {$nominal - $derated}]]
    }
  }
}
if {$view eq "ff"} {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set early [port_arrival -${rf}_to $port -path_delay min]
      set late [port_arrival -${rf}_to $port -path_delay max]
      if {$early eq "" || $late eq ""} {
        continue
      }
      puts $corrections [format "%s rising_edge %s %.5f" $name $rf [expr {$early - $late}]]
    }
  }
}
# write_timing_model adds the SDC's load on each output to every load of its
# delay tables: with the 40 fF budget a code output's delay read as at about
# 80 fF (tile-final-5, code[0] at FF: 195.4 ps at 2.88 fF in the model, 193.3
# ps at 40 fF flat), and the views read the tile-to-entry hold paths 7 ps
# better than flat timing in the fourth pass. The loads go to the correction,
# which moves each delay table's loads up by them.
foreach port [all_outputs] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_net $name
  set report [sta::redirect_string_end]
  set load ""
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+) output port pin ([-0-9.]+)} $line -> pin value] && $pin eq $name} {
      set load $value
    }
  }
  if {$load eq ""} {
    error "abstract: no port load of $name in report_net:\n$report"
  }
  puts $corrections [format "load %s %.5f" $name $load]
}
close $corrections
exec python3 [file dirname [info script]]/../../scripts/view_ocv.py $views/dcg_tile_$view.model.lib \
  $views/dcg_tile_$view.ocv $views/dcg_tile_$view.lib >@ stdout 2>@ stderr
puts "abstract: $views/dcg_tile_$view.lib from $source"
