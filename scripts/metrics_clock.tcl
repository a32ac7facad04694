# Clock arrival, one level at one corner

source [file join [file dirname [info script]] metrics_common.tcl]
set level $::env(METRICS_LEVEL)
set corner $::env(METRICS_CORNER)
set reports $::env(METRICS_REPORTS)

# Ports that belong to shift, and the clock itself
set shift_ports {^(clk|scan_enable|test_mode|scan_in.*|scan_out.*)$}

# Print the arrival figures of one group of registers, in ps
proc report_group {name arrivals} {
  if {![llength $arrivals]} {
    error "clock: the group $name has no registers"
  }
  set sum [tcl::mathop::+ {*}$arrivals]
  puts [format "clock: figures group %s registers %d min_ps %.1f mean_ps %.1f max_ps %.1f" $name \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
}

# Print the widest skew between two groups and the offset of their means
proc report_pair {name top tile} {
  set skew [expr {max([tcl::mathfunc::max {*}$tile] - [tcl::mathfunc::min {*}$top],
                      [tcl::mathfunc::max {*}$top] - [tcl::mathfunc::min {*}$tile])}]
  set offset [expr {[tcl::mathop::+ {*}$tile] / [llength $tile] - [tcl::mathop::+ {*}$top] / [llength $top]}]
  puts [format "clock: figures pair %s skew_ps %.1f offset_ps %.1f" $name $skew $offset]
}

# Map each register of a clock to its arrival in ps
# The arrival is that of the active edge, midway between early and late, as
# the port budgets take it. The tile's timing view counts as a register and is
# left out.
proc arrivals {clock} {
  set latencies [::clock_arrival::latencies dcg_tile]
  if {![dict exists $latencies $clock]} {
    error "clock: $clock reaches no register"
  }
  set found [dict create]
  dict for {pin corners} [dict get $latencies $clock] {
    dict set found [get_full_name [$pin instance]] [expr {1e12 * [lindex $corners 1]}]
  }
  return $found
}

proc write_names {file names} {
  set stream [open $file w]
  puts $stream [join $names \n]
  close $stream
}

proc read_names {file} {
  if {![file readable $file]} {
    error "clock: cannot read $file"
  }
  set stream [open $file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  return $names
}

# Read the level
switch $level {
  tile {
    check_spef_design $::env(METRICS_TILE_SPEF) dcg_tile
    read_netlists $corner dcg_tile [list $::env(METRICS_TILE_NETLIST)]
    read_strict read_spef $::env(METRICS_TILE_SPEF)
    check_annotation
    set sdc $::env(METRICS_TILE_SDC)
  }
  top {
    check_spef_design $::env(METRICS_TOP_SPEF) dcg
    read_netlists $corner dcg [list $::env(METRICS_TOP_NETLIST)] [list $::env(METRICS_TILE_VIEW)]
    read_strict read_spef $::env(METRICS_TOP_SPEF)
    check_annotation
    set sdc $::env(METRICS_TOP_SDC)
  }
  flat {
    set tiles [read_flat $corner]
    set sdc $::env(METRICS_TOP_SDC)
  }
  default {
    error "clock: unknown level $level"
  }
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_strict read_sdc $sdc
set_propagated_clock [all_clocks]
puts "clock: $level read $sdc at $corner"
set clk [arrivals clk]

# Measure the tile alone
if {$level eq "tile"} {
  report_group tile_registers [dict values $clk]
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] $shift_ports]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] $shift_ports]
  set registers [lsort -unique [lmap inst [concat \
    [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat]] {get_full_name $inst}]]
  # The root gates are no sinks of the tree and have no arrival of their own.
  set registers [lmap register $registers {
    if {![dict exists $clk $register]} {
      continue
    }
    set register
  }]
  report_group tile_port_registers [lmap register $registers {dict get $clk $register}]
  write_names $reports/tile_port_registers_$corner.txt $registers
}

# Measure the top's own registers and the tiles' clock pins
if {$level eq "top"} {
  set tiles [get_cells -filter "ref_name == dcg_tile" *]
  if {[llength $tiles] != 16} {
    error "clock: the top netlist holds [llength $tiles] dcg_tile instances, expected 16"
  }
  report_group top_clk_registers [dict values $clk]
  report_group top_pclk_registers [dict values [arrivals pclk]]

  # Arrival at each tile's clock pin
  set pins {}
  foreach tile $tiles {
    set vertex [lindex [[get_pins [get_full_name $tile]/clk] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $found clk]} {
      error "clock: no clk arrival at [get_full_name $tile]/clk"
    }
    lappend pins [expr {1e12 * [lindex [dict get $found clk] 1]}]
  }
  report_group tile_clock_pins $pins

  # Registers that launch into the tiles or capture from them
  set tile_pins [get_pins -of_objects $tiles]
  set inputs {}
  set outputs {}
  foreach pin $tile_pins {
    if {[regexp $shift_ports [get_property $pin lib_pin_name]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set registers [lsort -unique [lmap inst [concat \
    [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
    [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {get_full_name $inst}]]
  set registers [lmap register $registers {
    if {![dict exists $clk $register]} {
      continue
    }
    set register
  }]
  report_group top_port_registers [lmap register $registers {dict get $clk $register}]
  write_names $reports/top_port_registers_$corner.txt $registers
}

# Measure the whole tree, the top's and each tile's
if {$level eq "flat"} {
  set groups [dict create top_clk_registers {}]
  foreach name [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]] {
    dict set groups $name {}
  }
  dict for {name arrival} $clk {
    set head [lindex [split $name /] 0]
    dict lappend groups [expr {[dict exists $groups $head] ? $head : "top_clk_registers"}] $arrival
  }
  dict for {group values} $groups {
    report_group $group $values
  }
  report_group chip_clk_registers [dict values $clk]

  # Pair the top's port registers with the tiles'
  set top_ports [lmap name [read_names $reports/top_port_registers_$corner.txt] {dict get $clk $name}]
  set tile_ports {}
  foreach name [read_names $reports/tile_port_registers_$corner.txt] {
    foreach tile $tiles {
      lappend tile_ports [dict get $clk [get_full_name $tile]/$name]
    }
  }
  set tile_registers [concat {*}[dict values [dict remove $groups top_clk_registers]]]
  report_group top_port_registers $top_ports
  report_group tile_port_registers $tile_ports
  report_pair top_port_registers/tile_port_registers $top_ports $tile_ports
  report_pair top_port_registers/tile_registers $top_ports $tile_registers
}
