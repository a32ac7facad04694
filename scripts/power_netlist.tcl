# Netlist for the power simulation

set database $::env(POWER_DB)
set netlist $::env(POWER_NETLIST)
if {![file readable $database]} { error "power_netlist: cannot read $database" }

# Write the logic cells only
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
set block [ord::get_db_block]
puts "power_netlist: [$block getName] from $database, [llength [$block getInsts]] instances, written to $netlist"
