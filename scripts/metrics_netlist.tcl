# Metrics netlist

source [file join [file dirname [info script]] metrics_common.tcl]
set database $::env(METRICS_DB)
set netlist $::env(METRICS_NETLIST)
set block [read_database $database]

# Write the netlist without physical cells
# Fill, decap and taps have no Liberty model, and sta would make black boxes
# of them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "netlist: $netlist from $database, [llength [$block getInsts]] instances"

# Estimate the parasitics of a placed database
# This stands in for extraction while the top is not routed, and only on
# request.
if {[info exists ::env(METRICS_ESTIMATE_SPEF)]} {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      error "netlist: [$inst getName] is not placed, so its parasitics cannot be estimated"
    }
  }
  read_kit_liberty SS
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(METRICS_ESTIMATE_SPEF)
  puts "netlist: placement parasitics estimated into $::env(METRICS_ESTIMATE_SPEF)"
}
