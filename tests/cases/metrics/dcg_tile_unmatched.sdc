# Tile constraints with a port that does not exist

source [file join [file dirname [info script]] .. .. .. flow constraints dcg_tile.func.sdc]

# false path from the window under an old name
set_false_path -from [get_ports window_data*]
