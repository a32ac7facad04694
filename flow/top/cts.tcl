# dcg clock tree

source [file join [file dirname [info script]] corners.tcl]
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the placement
read_db $build/3_place.odb
set ::clock_tree_built 0
read_sdc_strict $::env(DCG_FLOW_SDC)
source $kit_dir/setRC.tcl
source [file join [file dirname [info script]] upper_rc.tcl]
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimate clock wires on M6
# The platform's clock estimate of 51 ohm/um makes the tree deep. Over the
# tiles only M6 and M7 are free, and the trunks from the hub cross them there.
set_wire_rc -clock -layer M6

# Build the tree
# The tiles' clock pins are sinks with the insertion of the tile's own tree,
# which the builder reads from their views and balances against.
# Leaves span at most 20 um. With the default of 50 um, pclk's sparse leaves
# reached a pin slew of 198 ps at TT, and the port registers in the north
# strip arrived up to 59 ps after their mean at SS (top-signoff-1).
set buffers [lmap drive {4 6f 8 12 16f} {string cat BUFx $drive _ASAP7_75t_L}]
clock_tree_synthesis -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -repair_clock_nets

# Regroup the code bank's leaves along its strip, and move register sinks that
# the builder left on a trunk far from its driver (flow/top/leaf_cluster.tcl:
# in the second pass two such leaves and one such sink gave clock-pin slews of
# up to 150 ps at TT, against 60)
source [file join [file dirname [info script]] leaf_cluster.tcl]
set leaf_spans [leaf_cluster *bank_clk]
set strays [leaf_cluster_strays]
source [file join [file dirname [info script]] legalize.tcl]
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)

# Time against the built tree
read_top_sdc
estimate_parasitics -placement
set before [report_top_timing 4_cts_before $reports]
set clock [report_top_clock 4_cts $reports]

# Repair slews with 40% in hand
# In the third pass the reduction's entry registers (SDFHx1) drove the buffer
# that placement had put by their adder, up to 115 um away, at up to 366 ps
# at SS once routed (top-signoff-6), from estimates under the global-route
# stage's 256 ps. On the third pass's tree this repair buffered 993 nets with
# 1,922 buffers; a 60 um wire limit instead took 8,639 buffers, and 100 um
# 2,918 (scratch runs on top-cts-7). On global-route parasitics each buffer
# reroutes its nets, so this is done here, on placement's.
repair_design -slew_margin 40 -cap_margin 40

# Repair setup and hold at both corners
# Hold inside a tile reads a few ps worse in flat timing than alone, and the
# top's hold paths into the tiles get the same 10 ps in hand.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
source [file join [file dirname [info script]] legalize.tcl]
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $build/4_cts.odb

# Report and summarize
set figures [report_top_timing 4_cts $reports]
dict set clock bank_leaf_span_before_um [lindex $leaf_spans 0]
dict set clock bank_leaf_span_after_um [lindex $leaf_spans 1]
dict set clock stray_sinks_moved [lindex $strays 0]
dict set clock stray_sinks_buffered [lindex $strays 1]
dict set clock stray_buffers [lindex $strays 2]
write_summary $reports/4_cts.summary [dict merge $figures $clock]

# Run checks
set failures 0
incr failures [check_constraints]
incr failures [check_legal_placement]
incr failures [check_macros]
if {$failures} {
  error "cts: $failures checks failed"
}
