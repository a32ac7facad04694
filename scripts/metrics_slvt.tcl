# SLVT share of one database

source [file join [file dirname [info script]] metrics_common.tcl]
set level $::env(METRICS_LEVEL)
set block [read_database $::env(METRICS_DB)]

# Count standard cells and their SLVT masters
# Fill, decap and tap cells carry no logic and are left out, as are the tile
# macros, whose cells the tile's own count holds.
set counts [dict create cells 0 slvt 0 tiles 0 fill 0 decap 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    if {$name ne "dcg_tile"} {
      error "slvt: macro [$inst getName] is a $name, not a dcg_tile"
    }
    dict incr counts tiles
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr counts taps
  } elseif {$type eq "CORE_SPACER"} {
    dict incr counts [expr {[string match DECAP* $name] ? "decap" : "fill"}]
  } elseif {![string match CORE* $type]} {
    error "slvt: [$inst getName] is a $name of class $type, neither a standard cell nor a macro"
  } else {
    dict incr counts cells
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
}
if {![dict get $counts cells]} {
  error "slvt: $::env(METRICS_DB) holds no standard cells"
}
puts [format "slvt: %s left out %d fill, %d decap and %d tap cells, and %d tiles" $level \
  [dict get $counts fill] [dict get $counts decap] [dict get $counts taps] [dict get $counts tiles]]
puts [format "slvt: figures level %s cells %d slvt %d tiles %d" $level \
  [dict get $counts cells] [dict get $counts slvt] [dict get $counts tiles]]
