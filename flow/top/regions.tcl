# dcg regions and keep-outs

source [file join [file dirname [info script]] grid.tcl]
set block [ord::get_db_block]

# The tapcell step cuts the rows around every tile and its halo (MACRO_ROWS_HALO_X and _Y), which keeps standard
# cells off the tiles. Placement blockages are left out, because global placement counts them against every region.
# The reset synchronizers sit in the hub: their clk output gates the reduction's 1,040 increment registers and
# the 1,600 accumulator bits in the same cycle, and from the north strip that wire missed by up to 61 ps at placement
# (top-place-taps5b). Every other load of theirs is a plain synchronous reset with the whole period.
set region_of_unit {
  dcg_sample_bank west
  dcg_error_bank north
  dcg_regfile north
  dcg_reset hub
  dcg_code_bank east
  dcg_reduction hub
  dcg_accumulators hub
  dcg_refresh hub
  dcg_clk_end hub
  dcg_hub_gate hub
}
set boxes [dict merge $strips [dict create hub $hub]]

# Find each unit's instance path by its module
set top_module [$block getTopModule]
set prefixes {}
set found {}
foreach modinst [$block getModInsts] {
  if {[$modinst getParent] ne $top_module} continue
  regexp {^([^$]+)} [[$modinst getMaster] getName] -> module
  if {![dict exists $region_of_unit $module]} continue
  dict lappend prefixes [dict get $region_of_unit $module] "[$modinst getName]/"
  lappend found $module
}
foreach module [dict keys $region_of_unit] {
  if {$module ni $found} { error "regions: no instance of $module" }
}

# One inclusive region per strip and the hub, holding its units
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  dict for {region paths} $prefixes {
    foreach path $paths {
      if {[string first $path $name] == 0} { dict lappend members $region $inst }
    }
  }
}
puts "region  box (um)                                    area um2  cells  cell um2  util"
dict for {region paths} $prefixes {
  lassign [dict get $boxes $region] x0 y0 x1 y1
  set dbregion [odb::dbRegion_create $block $region]
  $dbregion setRegionType INCLUSIVE
  odb::dbBox_create $dbregion [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $dbregion $region]
  set area 0.0
  foreach inst [dict get $members $region] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  puts [format "%-6s  %8.3f %8.3f %8.3f %8.3f  %9.0f  %5d  %8.0f  %3.0f%%" $region $x0 $y0 $x1 $y1 \
    $box_area [llength [dict get $members $region]] $area [expr {100 * $area / $box_area}]]
}
