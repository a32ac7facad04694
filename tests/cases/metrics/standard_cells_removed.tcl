# Tile without its standard cells

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# remove all but fill, decap and taps
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "fault: $removed standard cells removed"

write_db $::env(FAULT_OUTPUT)
