# Idle power ratio

source [file join [file dirname [info script]] .. flow common asap7.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "power_report: $name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { error "power_report: cannot read $path" }
  return $path
}

# Run a command and keep what it prints, stopping on any warning, so that a pattern or a name that matches nothing
# fails the run instead of passing unnoticed.
proc strictly {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set output [sta::redirect_string_end]
  if {$failed} { error "power_report: $label: $message\n$output" }
  set warnings [regexp -all -inline -line {^Warning.*$} $output]
  if {[llength $warnings]} {
    error "power_report: $label gave [llength $warnings] warnings:\n[join [lrange $warnings 0 9] \n]"
  }
  return $output
}

set level [setting POWER_LEVEL]
set tile_netlist [readable [setting POWER_TILE_NETLIST]]
set tile_spef [readable [setting POWER_TILE_SPEF]]
set full_saif [readable [setting POWER_FULL_SAIF]]
set idle_saif [readable [setting POWER_IDLE_SAIF]]
set limit [setting POWER_LIMIT_PCT]
if {$level ni {tile top}} { error "power_report: POWER_LEVEL is $level, expected tile or top" }
set constraints [file join [file dirname [info script]] .. flow constraints]

# Read the kit at TT
# Its libraries put timing groups on output ports, which draws one warning each. Those are left out of the check.
puts "power_report: $level level at TT"
sta::redirect_string_begin
read_kit_liberty TT
set output [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^Warning.*$} $output]
set quirks [regexp -all -inline -line {^Warning.*timing group from output port\.$} $output]
if {[llength $warnings] != [llength $quirks]} { error "power_report: reading the kit gave warnings:\n[join $warnings \n]" }

# Link the tile netlist, alone or in the top's, flat
read_verilog $tile_netlist
if {$level eq "top"} {
  set top_netlist [readable [setting POWER_TOP_NETLIST]]
  set top_spef [readable [setting POWER_TOP_SPEF]]
  read_verilog $top_netlist
  link_design dcg
  set tiles [get_cells g_phase*]
  if {[llength $tiles] != 16} { error "power_report: [llength $tiles] tile instances in $top_netlist, expected 16" }
} else {
  link_design dcg_tile
}

# Read the parasitics, the top's once and the tile's on each instance
if {$level eq "top"} {
  puts "power_report: reading $top_spef"
  strictly "reading $top_spef" { read_spef $top_spef }
  foreach tile $tiles {
    set path [get_full_name $tile]
    puts "power_report: reading $tile_spef on $path"
    strictly "reading $tile_spef on $path" { read_spef -path $path $tile_spef }
  }
} else {
  puts "power_report: reading $tile_spef"
  strictly "reading $tile_spef" { read_spef $tile_spef }
}

# Read the functional constraints, with the clock trees as built
if {$level eq "top"} {
  strictly "reading dcg.func.sdc" { read_sdc [file join $constraints dcg.func.sdc] }
} else {
  strictly "reading dcg_tile.func.sdc" { read_sdc [file join $constraints dcg_tile.func.sdc] }
}
set_propagated_clock [all_clocks]

# Collect the pins that must carry simulated activity
set leaf_pins {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output}} { lappend leaf_pins $pin }
  }
}
set register_pins {}
foreach cell [all_registers -cells] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output}} { lappend register_pins $pin }
  }
}
set enable_pins [get_pins -hierarchical */ENA]
set gates [llength $enable_pins]
if {!$gates} { error "power_report: no clock gate enable in the netlist" }
puts "power_report: [llength $leaf_pins] cell pins, [llength $register_pins] register pins, $gates clock gates"

# Measure the power of one window
proc window_power {name saif} {
  puts "power_report: $name window activity from $saif"
  strictly "reading $saif" { read_saif -scope $::root $saif }

  # Count annotated pins, and stop when a register or a clock gate enable went without
  # Pins on an ungated clock net report the clock's own activity, which the simulation gives them too, so they count.
  set annotated 0
  set active 0
  foreach pin $::leaf_pins {
    lassign [get_property $pin activity] density duty origin
    if {$origin in {saif clock}} {
      incr annotated
      if {$density > 0} { incr active }
    }
  }
  set missing {}
  foreach pin [concat $::register_pins $::enable_pins] {
    if {[lindex [get_property $pin activity] 2] ni {saif clock}} { lappend missing [get_full_name $pin] }
  }
  set share [expr {100.0 * $annotated / [llength $::leaf_pins]}]
  puts [format "power_report: %s window: %d of %d cell pins annotated (%.1f%%), %d toggling in the simulation" \
    $name $annotated [llength $::leaf_pins] $share $active]
  if {[llength $missing]} {
    error "power_report: $name window: [llength $missing] register and clock gate pins not annotated, such as\
      [join [lrange $missing 0 4] {, }]"
  }
  if {!$active} { error "power_report: $name window: no annotated pin toggles" }

  # Read the total from the report
  set report [strictly "report_power, $name window" { report_power -digits 6 }]
  puts $report
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]
      || ![string is double -strict $total] || $total <= 0} {
    error "power_report: $name window: cannot parse the total from report_power:\n$report"
  }
  puts [format "power_report: %s window: total %.4f mW, internal %.4f mW, switching %.4f mW, leakage %.4f mW" \
    $name [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

  # Sum the tiles' rows at the top
  if {$::level eq "top"} {
    set tile_total 0.0
    set report [strictly "report_power -instances, $name window" { report_power -instances $::tiles -digits 6 }]
    set rows 0
    foreach line [split $report \n] {
      if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(g_phase\S+)$} $line -> - - - power]} {
        set tile_total [expr {$tile_total + $power}]
        incr rows
      }
    }
    if {$rows != 16} { error "power_report: $name window: $rows tile rows in report_power -instances, expected 16:\n$report" }
    puts [format "power_report: %s window: tiles %.4f mW (%.1f%%), top's own %.4f mW (%.1f%%)" $name \
      [expr {$tile_total * 1e3}] [expr {100 * $tile_total / $total}] \
      [expr {($total - $tile_total) * 1e3}] [expr {100 * ($total - $tile_total) / $total}]]
  }
  return $total
}

set root [expr {$level eq "top" ? "dcg" : "dcg_tile"}]
set full [window_power full $full_saif]
set idle [window_power idle $idle_saif]

# Compare the ratio with the limit
set ratio [expr {100.0 * $idle / $full}]
set verdict [expr {$ratio <= $limit ? "MET" : "MISSED"}]
puts [format "power_report: FIGURE idle_power_ratio_pct %.2f (%s level, limit %s%%, %s)" $ratio $level $limit $verdict]
