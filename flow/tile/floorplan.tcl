# dcg_tile floorplan

set common [file normalize [file dirname [info script]]/../common]
source $common/asap7.tcl
source $common/scan_swap.tcl
set build $::env(TILE_BUILD)
set_thread_count $::env(THREADS)

# read the netlist
read_kit_lefs
read_kit_liberty SS
read_verilog $build/1_synth.v
link_design dcg_tile

# swap in scan flops
# A synchronizer's first stage stays a plain flop (plan, Clocks and resets).
scan_swap scan_enable *meta*

# size the core
# The routed tile should fill 58% of the core. The core is sized for 4.3%
# growth from the scan netlist to the routed tile (clock tree, repair and
# fill of the timing), the growth measured on the first routed tile, run
# tile-route-1 (2,121.5 to 2,212.4 um2).
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set growth 0.043
set utilization 0.58
set aspect 2.0
set row 0.270
set site 0.054
set margin 1.080
set core_area [expr {$cell_area * (1 + $growth) / $utilization}]
set core_height [expr {$row * ceil(sqrt($core_area / $aspect) / $row)}]
set core_width [expr {$site * ceil($core_area / $core_height / $site)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cell area after scan swap %.1f um2" $cell_area]
puts [format "floorplan: routed estimate %.1f um2 (+%.0f%% for tree and repair)" \
  [expr {$cell_area * (1 + $growth)}] [expr {100 * $growth}]]
puts [format "floorplan: core %.1f um2 at %.0f%% utilization, %.0f:1" \
  $core_area [expr {100 * $utilization}] $aspect]
puts [format "floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $core_width $core_height [expr {round($core_height / $row)}] $die_width $die_height]

# make rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# insert tap cells
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# build the power grid
# The M5 stripes are the tile's supply pins, and nothing is drawn above M5.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# place pins
source [file dirname [info script]]/pins.tcl

# save
set block [ord::get_db_block]
set taps [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $kit_tap_cell]]
puts [format "floorplan: %d instances, %d of them taps" [llength [$block getInsts]] $taps]
write_db $build/2_floorplan.odb
