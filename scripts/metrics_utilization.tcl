# Utilization of one database

source [file join [file dirname [info script]] metrics_common.tcl]
set level $::env(METRICS_LEVEL)
set block [read_database $::env(METRICS_DB)]
set dbu [$block getDbUnitsPerMicron]

# Sum the standard cell area, taps included, and the tiles' area in the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  error "utilization: $::env(METRICS_DB) has no core area"
}
set cell_area 0.0
set macro_area 0.0
set tiles 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
      set macro_area [expr {$macro_area + double($dx) * $dy / $dbu / $dbu}]
    }
    incr tiles
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {$cell_area <= 0} {
  error "utilization: $::env(METRICS_DB) holds no standard cells"
}
if {$level eq "top" && !$tiles} {
  error "utilization: $::env(METRICS_DB) holds no tile macros"
}
puts [format "utilization: %s core %.1f um2, %d tiles over %.1f um2 of it" $level $core_area $tiles $macro_area]
puts [format "utilization: figures level %s cell_um2 %.1f area_um2 %.1f" $level $cell_area [expr {$core_area - $macro_area}]]
