# Netlist of a database

set database $::env(GATE_DB)
set netlist $::env(GATE_NETLIST)
if {![file exists $database]} {
  puts "gate_netlist: cannot read $database"
  exit 1
}

read_db $database
write_verilog $netlist
puts "gate_netlist: $database written to $netlist"
