# Port slacks of the model or the design, one mode at one corner

source [file join [file dirname [info script]] metrics_common.tcl]
set side $::env(HANDOFF_SIDE)
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set slacks $::env(HANDOFF_SLACKS)

# Read the model in its wrapper, or the routed design with its parasitics
# Each view is a pair: the late Liberty serves max paths and the early one min
# paths, for the same cell.
proc read_view_pair {prefix} {
  foreach {side file} [list -max ${prefix}_late.lib -min ${prefix}_early.lib] {
    if {![file readable $file]} {
      error "cannot read view $file"
    }
    read_strict read_liberty $side $file
  }
}
if {$side eq "model"} {
  read_kit_liberty $corner
  read_view_pair $::env(HANDOFF_MODEL_VIEW)
  read_verilog $::env(HANDOFF_WRAPPER)
  read_strict link_design ${design}_wrapper
  puts "port_timing: linked the $design model of $::env(HANDOFF_MODEL_VIEW)_late.lib and _early.lib"
} elseif {$side eq "design"} {
  check_spef_design $::env(HANDOFF_SPEF) $design
  read_kit_liberty $corner
  if {[info exists ::env(HANDOFF_TILE_VIEW)]} {
    read_view_pair $::env(HANDOFF_TILE_VIEW)
  }
  read_verilog $::env(HANDOFF_NETLIST)
  read_strict link_design $design
  read_strict read_spef $::env(HANDOFF_SPEF)
  check_annotation
  puts "port_timing: linked $design from $::env(HANDOFF_NETLIST) with $::env(HANDOFF_SPEF)"
} else {
  error "port_timing: unknown side $side"
}

# Read the mode's constraints against the ideal clock edge
# Without ::clock_tree_built the port budgets count from the clock port's
# edge and not from the mean register arrival, which the model has no
# registers for; both sides then see the same absolute budgets.
read_strict read_sdc $::env(HANDOFF_SDC)
puts "port_timing: read $::env(HANDOFF_SDC)"

# Hold SE at 0 on every clock gate in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1; the
# model was written with the scan controls free and needs none of this.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {$mode eq "shift" && [llength $gates]} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  puts "port_timing: SE held at 0 on [llength $gates] clock gates"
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
  error "port_timing: $unclocked register clock pins have no clock in $mode mode"
}

# Write the worst slack through every data port
# A port held by case analysis has no path, and an unconstrained side reads
# none. So does a port on no cell, whose slack OpenSTA gives as minus its
# budget.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set stream [open $slacks w]
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set pin [sta::get_port_pin $port]
  set direction [get_property $port direction]
  set case [sta::pin_case_logic_value $pin]
  if {$case ne "X"} {
    puts $stream "port $name $direction constant $case"
    continue
  }
  set net [[$pin term] net]
  set connected [expr {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]]}]
  set values {}
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $port $property]
    if {!$connected || ![string is double -strict $slack] || abs($slack) > 1e6} {
      set slack none
    }
    lappend values $check $slack
  }
  puts $stream "port $name $direction $values"
  incr count
}
close $stream
puts "port_timing: $count port slacks of $side $mode $corner in $slacks"
