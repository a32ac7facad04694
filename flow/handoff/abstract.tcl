# Handoff abstract and netlists

source [file join [file dirname [info script]] .. common asap7.tcl]
set design $::env(HANDOFF_DESIGN)
set output $::env(HANDOFF_OUTPUT)
set pins $::env(HANDOFF_PINS)
set_thread_count $::env(HANDOFF_THREADS)

# Read the final database
read_db $::env(HANDOFF_SOURCE)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "abstract: $::env(HANDOFF_SOURCE) holds [$block getName], expected $design"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $output/$design.lef
puts "abstract: $output/$design.lef"

# Write the netlists
# Fill, decap and taps have no timing model, so the timing netlist leaves
# them out. The LVS netlist keeps every cell and its supplies.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/$design.v
write_verilog -include_pwr_gnd $output/${design}_lvs.v
puts "abstract: $output/$design.v without [llength $physical] physical masters, $output/${design}_lvs.v with them"

# Write the database's pins
set die [$block getDieArea]
set stream [open $pins w]
puts $stream [format "die %d %d %d %d %d" [$block getDbUnitsPerMicron] \
  [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set count 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream [format "pin %s %s %s %s %d %d %d %d" [$bterm getName] [$bterm getIoType] \
        [$bterm getSigType] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr count
    }
  }
}
close $stream
puts "abstract: $count pin shapes of [llength [$block getBTerms]] pins in $pins"
