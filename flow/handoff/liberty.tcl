# Handoff timing models, one corner a session

source [file join [file dirname [info script]] .. common asap7.tcl]
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set work $::env(HANDOFF_VIEW_WORK)
set scripts_dir [file normalize [file join [file dirname [info script]] .. .. scripts]]
set_thread_count $::env(HANDOFF_THREADS)

# Read the kit, the tiles' view and the final database
# Several corners in one session would give the fast model slow delays.
read_kit_liberty $corner
if {[info exists ::env(HANDOFF_TILE_VIEW)]} {
  read_liberty -max $::env(HANDOFF_TILE_VIEW)_late.lib
  read_liberty -min $::env(HANDOFF_TILE_VIEW)_early.lib
}
read_db $::env(HANDOFF_SOURCE)
source $kit_dir/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# Read the constraints against the built tree
# Both scan controls stay free, so the one model holds the shift paths too.
# The views go without input drivers, since write_timing_model would add the
# driver's delay to every arc.
set ::clock_tree_built 1
set ::scan_free 1
set ::timing_view 1
read_sdc_strict $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Keep the scan inputs' setup
# The top's func SDC leaves it to shift, and the one model serves both modes.
# The same holds for the scan outputs, whose setup func leaves to shift:
# without a late path the outputs got no correction at all (handoff-4: the
# early view read scan_out's hold up to 22.3 ps better than the design).
if {$design eq "dcg"} {
  unset_path_exceptions -setup -from [get_ports {scan_in[*]}]
  unset_path_exceptions -setup -to [get_ports {scan_out[*]}]
}

# Write the nominal model
# This OpenROAD's write_timing_model sets the SDC's derates aside, writes the
# latest arrival at every output, and adds the SDC's load on each output to
# every load of its delay tables (not of its transition tables): with the
# tile's 40 fF the code outputs read about 50 ps late at SS. The views correct all three from the measures below.
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $work.model.lib
puts "liberty: nominal model $work.model.lib"

# Correction measures
# The views follow the tiles' views: a user's derates scale the arcs as they
# scale a cell's, but no check, so each check grows by what the derates take
# from its worst slack; the late view gets each output's latest nominal
# arrival and the early view its earliest, clock by clock.
proc worst_end {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

# Name each clock's pin on the model
set clocks {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "liberty: clock [get_name $clock] has [llength $sources] sources, expected one port"
  }
  lappend clocks $clock [get_full_name [lindex $sources 0]]
}
set clock_ports [dict values $clocks]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# Take the input slacks with the derates, then without
# A worst path bounded by set_max_delay goes into the notes, since the model
# holds a check against the clock pin and no such bound.
set slacks [dict create]
set bounded [dict create]
foreach derated {1 0} {
  if {!$derated} {
    unset_timing_derate
  }
  foreach port $inputs {
    set name [get_full_name $port]
    foreach {clock pin} $clocks {
      foreach rf {rise fall} {
        foreach {check side} {hold_rising min setup_rising max} {
          set end [worst_end -${rf}_from $port -to $clock -path_delay $side]
          if {$end eq ""} {
            continue
          }
          dict set slacks $derated $name $pin $check $rf [get_property $end slack]
          if {$derated && [$end is_path_delay]} {
            dict set bounded "$name [expr {$side eq "max" ? "setup" : "hold"}]" 1
          }
        }
      }
    }
  }
  puts "liberty: input slacks taken, derated $derated"
}

# Take the output arrivals without the derates, first as the model sees them
# The model has no driver on its clock port; a user's driver slows the tree
# inside, which the model's arcs must carry, less the driver's own delay,
# which the user's timing adds to them.
proc clock_load_arrival {port side} {
  set found ""
  set net [get_nets -quiet [get_full_name $port]]
  if {![llength $net]} {
    error "liberty: no net named after clock port [get_full_name $port]"
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set arrival [[$paths next] arrival]
      if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
        set found $arrival
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    error "liberty: no arrival at the loads of clock port [get_full_name $port]"
  }
  return [sta::time_sta_ui $found]
}
# Bring every arrival up to date
# The path iterator reads arrivals as they stand, and only a search brings
# them up to date: without this, the first output's offset was taken before
# the driver was timed (handoff-1: code[0] read 7 ps late in both views and
# failed the model check on hold).
proc arrivals_now {} {
  find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1
}
# Take the driver's delay as what a user's timing adds at the model's pin
# The user's timing drives the model's clock pin, a lumped capacitance, and
# adds that delay to each arc; the design's own net with its wire gave the
# driver about 1.7 ps less (handoff-4, every top output's hold read
# optimistic by 1.7 ps at SS and 2.2 ps at FF). A short sta session on the
# nominal model measures the delay as the user's timing will see it.
proc model_driver_delays {model clock_ports driver} {
  global design corner work scripts_dir
  set wrapper $work.clock_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module ${design}_clock_wrapper([join $clock_ports {, }]);"
  foreach pin $clock_ports {
    puts $stream "  input $pin;"
  }
  set connections {}
  foreach pin $clock_ports {
    lappend connections ".$pin\($pin\)"
  }
  puts $stream "  $design model([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  set script $work.clock_driver.tcl
  set stream [open $script w]
  puts $stream "source $scripts_dir/metrics_common.tcl"
  puts $stream "read_kit_liberty $corner"
  puts $stream "read_strict read_liberty $model"
  puts $stream "read_verilog $wrapper"
  puts $stream "read_strict link_design ${design}_clock_wrapper"
  foreach pin $clock_ports {
    puts $stream "create_clock -name $pin -period 1000 \[get_ports $pin\]"
  }
  puts $stream "set_propagated_clock \[all_clocks\]"
  puts $stream "set_driving_cell -lib_cell $driver -pin Y \[get_ports {$clock_ports}\]"
  puts $stream "report_checks -path_delay min_max -group_path_count 1 > /dev/null"
  puts $stream {foreach pin [list CLOCKS] {
  foreach side {min max} {
    set found ""
    set paths [[lindex [[get_pins model/$pin] vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set arrival [[$paths next] arrival]
      if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
        set found $arrival
      }
    }
    $paths finish
    if {$found eq ""} {
      error "no arrival at model/$pin"
    }
    puts "driver $pin $side [sta::time_sta_ui $found]"
  }
}}
  close $stream
  set text [string map [list CLOCKS $clock_ports] [read [set f [open $script]]]]
  close $f
  set stream [open $script w]
  puts -nonewline $stream $text
  close $stream
  set output [exec sta -no_init -no_splash -exit $script 2>@1]
  set delays [dict create]
  foreach line [split $output \n] {
    if {[regexp {^driver (\S+) (min|max) ([-0-9.]+)$} $line -> pin side value]} {
      dict set delays $pin $side $value
    }
  }
  foreach pin $clock_ports {
    foreach side {min max} {
      if {![dict exists $delays $pin $side]} {
        error "liberty: no $side delay of $driver at the model's $pin:\n$output"
      }
    }
  }
  return $delays
}
set arrivals [dict create]
set undriven [dict create]
arrivals_now
foreach pin $clock_ports {
  foreach side {min max} {
    dict set undriven $pin $side [clock_load_arrival [get_ports $pin] $side]
  }
}
foreach driver {none BUFx4_ASAP7_75t_L} {
  set offsets [dict create]
  foreach pin $clock_ports {
    dict set offsets $pin [dict create min 0.0 max 0.0]
  }
  if {$driver ne "none"} {
    set_driving_cell -lib_cell $driver -pin Y [get_ports $clock_ports]
    arrivals_now
    set delays [model_driver_delays $work.model.lib $clock_ports $driver]
    foreach pin $clock_ports {
      foreach side {min max} {
        set design_offset [expr {[clock_load_arrival [get_ports $pin] $side] - [dict get $undriven $pin $side]}]
        dict set offsets $pin $side [dict get $delays $pin $side]
        puts [format "liberty: %s on %s, %s: %.2f ps at the model's pin, %.2f ps at the design's loads" \
          $driver $pin $side [dict get $delays $pin $side] $design_offset]
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach {clock pin} $clocks {
      set offset [dict get $offsets $pin]
      foreach rf {rise fall} {
        foreach side {min max} {
          set end [worst_end -from $clock -${rf}_to $port -path_delay $side]
          if {$end eq ""} {
            continue
          }
          set arrival [get_property [lindex [get_property $end points] end] arrival]
          dict set arrivals $driver $name $pin $rf $side [expr {$arrival - [dict get $offset $side]}]
          if {[$end is_path_delay]} {
            dict set bounded "$name [expr {$side eq "max" ? "setup" : "hold"}]" 1
          }
        }
      }
    }
  }
  puts "liberty: output arrivals taken, clock driver $driver"
}

# Take each output's load
# write_timing_model adds the SDC's load on the port to every load of its delay
# tables, so each delay table's loads move up by it.
set loads [dict create]
foreach port $outputs {
  set name [get_full_name $port]
  # The port's net may carry another name (a chain's end straight from a tile).
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "liberty: output $name has no net in the database"
  }
  sta::redirect_string_begin
  report_net [[$bterm getNet] getName]
  set report [sta::redirect_string_end]
  set load ""
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+) output port pin ([-0-9.]+)} $line -> pin value] && $pin eq $name} {
      set load $value
    }
  }
  if {$load eq ""} {
    error "liberty: no port load of $name in report_net:\n$report"
  }
  dict set loads $name $load
}

# Write the corrections
set stream [open $work.ocv w]
foreach port $inputs {
  set name [get_full_name $port]
  foreach {clock pin} $clocks {
    foreach rf {rise fall} {
      foreach {check side} {hold_rising early setup_rising late} {
        if {![dict exists $slacks 1 $name $pin $check $rf] || ![dict exists $slacks 0 $name $pin $check $rf]} {
          continue
        }
        set derated [dict get $slacks 1 $name $pin $check $rf]
        set nominal [dict get $slacks 0 $name $pin $check $rf]
        puts $stream [format "%s %s %s %s %s %.5f" $side $name $pin $check $rf [expr {$nominal - $derated}]]
      }
    }
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  puts $stream [format "load %s %.5f" $name [dict get $loads $name]]
  foreach {clock pin} $clocks {
    foreach rf {rise fall} {
      set keys [list none $name $pin $rf max]
      if {![dict exists $arrivals {*}$keys]} {
        continue
      }
      set model [dict get $arrivals {*}$keys]
      foreach {side minmax} {late max early min} {
        set keys [list BUFx4_ASAP7_75t_L $name $pin $rf $minmax]
        if {[dict exists $arrivals {*}$keys]} {
          puts $stream [format "%s %s %s rising_edge %s %.5f" $side $name $pin $rf [expr {[dict get $arrivals {*}$keys] - $model}]]
        }
      }
    }
  }
}
close $stream

# Write the notes
set stream [open $work.notes w]
foreach key [lsort [dict keys $bounded]] {
  lassign $key name check
  puts $stream "unrepresented $name $check set_max_delay"
}
close $stream
puts "liberty: [dict size $bounded] port checks bounded by set_max_delay in $work.notes"

# Write the late and early views
exec python3 [file dirname [info script]]/../../scripts/handoff_view_ocv.py --model $work.model.lib \
  --corrections $work.ocv --late ${view}_late.lib --early ${view}_early.lib >@ stdout 2>@ stderr
puts "liberty: ${view}_late.lib and ${view}_early.lib at $corner"
