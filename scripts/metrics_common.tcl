# Metrics sessions in sta

source [file join [file dirname [info script]] .. flow common asap7.tcl]

# Run a reading command and stop on any warning or error that it prints, so
# that a pattern that matches nothing or a net that is not found fails the
# session instead of passing unnoticed.
proc read_strict {args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    error "[lindex $args 0] [lindex $args end]: $message"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $output]
  if {[llength $warnings]} {
    error "[lindex $args 0] [lindex $args end] gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# A SPEF names its design in the header, and read_spef does not compare it
# with the instance that it annotates.
proc check_spef_design {file design} {
  if {![file readable $file]} {
    error "cannot read SPEF $file"
  }
  set stream [open $file]
  set found ""
  for {set line 0} {$line < 40 && [gets $stream text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> found]} {
      break
    }
  }
  close $stream
  if {$found eq ""} {
    error "SPEF $file has no *DESIGN line in its header"
  }
  if {$found ne $design} {
    error "SPEF $file is of design $found, expected $design"
  }
}

# Read the kit at one corner and link the netlists
proc read_netlists {corner top netlists {libraries {}}} {
  read_kit_liberty $corner
  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    if {![file readable $netlist]} {
      error "cannot read netlist $netlist"
    }
    read_verilog $netlist
  }
  read_strict link_design $top
}

# Stop on any driver whose net has loads but no parasitics
# The report lists drivers with no net too, such as the outputs of the tree's
# dummy loads and unused input ports, which need none.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.} $report -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers\.} $report -> partial]} {
    error "cannot parse report_parasitic_annotation:\n[string range $report 0 400]"
  }
  set partly ""
  set missing [dict create]
  set unconnected 0
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$partly eq "" && ![driver_has_loads $name]} {
      incr unconnected
      continue
    }
    # Group the misses by the tile instance that holds them
    set owner top
    if {[regexp {^((?:[^/\\]|\\.)+)/} $name -> head] && [llength [get_cells -quiet $head]] &&
        [get_property [get_cells $head] ref_name] eq "dcg_tile"} {
      set owner [get_full_name [get_cells $head]]
    }
    dict lappend missing $owner [expr {$partly eq "" ? $name : "$name (partly)"}]
  }
  if {[dict size $missing]} {
    set lines {}
    dict for {owner names} $missing {
      lappend lines "$owner: [llength $names] drivers without parasitics, such as [lindex $names 0]"
    }
    error "parasitic annotation is incomplete\n[join $lines \n]"
  }
  puts "annotation: every driver with loads has parasitics ($unconnected drivers without loads left out, $partial partial)"
}

proc driver_has_loads {name} {
  if {[string first / $name] < 0} {
    set net [[[sta::get_port_pin [get_ports $name]] term] net]
    set own 0
  } else {
    set net [[get_pins $name] net]
    set own 1
  }
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] > $own}]
}

# Read the flat design at one corner with its parasitics
# Each tile instance gets the tile's SPEF, read at its own path.
proc read_flat {corner} {
  set tile_spef $::env(METRICS_TILE_SPEF)
  set top_spef $::env(METRICS_TOP_SPEF)
  check_spef_design $tile_spef dcg_tile
  check_spef_design $top_spef dcg
  read_netlists $corner dcg [list $::env(METRICS_TILE_NETLIST) $::env(METRICS_TOP_NETLIST)]
  set tiles [get_cells -quiet -filter "ref_name == dcg_tile" *]
  if {[llength $tiles] != 16} {
    error "the top netlist holds [llength $tiles] dcg_tile instances, expected 16"
  }
  puts "flat: linked [llength [get_cells -hierarchical *]] instances, 16 tiles, at $corner"
  read_strict read_spef $top_spef
  foreach tile $tiles {
    read_strict read_spef -path [get_full_name $tile] $tile_spef
  }
  puts "flat: read $top_spef and $tile_spef at 16 tile paths"
  check_annotation
  return $tiles
}

# Read a database in openroad and stop unless it holds instances
proc read_database {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  if {[catch {read_db $file} message]} {
    error "cannot read $file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || ![llength [$block getInsts]]} {
    error "$file holds no instances"
  }
  return $block
}
