# Placement parasitics of the top for development runs

source [file join [file dirname [info script]] .. flow common asap7.tcl]

set database $::env(POWER_DB)
set views $::env(POWER_TILE_VIEWS)
set spef $::env(POWER_SPEF)
if {![file readable $database]} { error "power_estimate: cannot read $database" }

# Load the placed top on the tile's timing view
read_kit_liberty TT
read_liberty $views/dcg_tile_tt.lib
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] .. flow top upper_rc.tcl]

# Write the estimate as SPEF
estimate_parasitics -placement -spef_file $spef
puts "power_estimate: placement parasitics of $database written to $spef"
