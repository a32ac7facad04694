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

# Feed the hub's gate from the branch above its leaf
# The builder clusters the 16 tile clock pins and the two gates into leaves of
# up to 180 um, and put the hub's gate, at the middle of the die, on a leaf
# with three tiles 76 um west of it, behind a delay buffer halfway. The hub's
# 5,690 registers (reduction and accumulators) so arrived after the tiles
# launched into them: 4,623 of make-signoff-6's 9,503 hold cells sit on the
# 2,560 paths from the tiles' regressors into the reduction's entry registers,
# whose setup slack is over 600 ps. Fed from the branch buffer 28 um away
# through a copy of its delay buffers placed between them, the hub arrives about
# 60 ps earlier at SS and 45 ps at FF (runs/closure_clock_plan.rst, section
# Hub feed). The old delay buffers stay on the leaf as a dummy load, output
# unconnected like the builder's own, so that the leaf's tiles keep their
# arrival: moved instead, they took the tiles' pins from 17 to 36 ps apart at
# SS (scratch run top-hub-1).
proc feed_gate_from_branch {gate {extra 0}} {
  set block [ord::get_db_block]
  set icg [$block findInst $gate]
  if {$icg eq "NULL"} {
    error "cts: no gate $gate"
  }
  set chain {}
  set net [[$icg findITerm CLK] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "cts: [$net getName] before $gate has no driver"
    }
    if {![string match *delaybuf* [$driver getName]]} break
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  set leaf $driver
  set branch [[$leaf findITerm A] getNet]
  # Copy the delay buffers from the branch's buffer to the gate, fed from the
  # branch: the first beside that buffer, the others spread evenly towards
  # the gate, so that the branch's net, which also feeds three leaves up to
  # 110 um away, carries only a stub to the copies. With all of them beside
  # the gate (28 um from that buffer), the route stage's incremental route
  # took the branch's net round by the west to the first copy, about 90 um
  # of wire, and the wire's delay there from 6.0 to 56.7 ps at FF (slew
  # 169.5 ps) after the stage's repair had timed it (first start of
  # make-signoff-8, runs/top_hub_pass.rst).
  lassign [$icg getLocation] x y
  set branch_driver ""
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
      set branch_driver [$iterm getInst]
    }
  }
  if {$branch_driver eq ""} {
    error "cts: [$branch getName] has no driver"
  }
  lassign [$branch_driver getLocation] x0 y0
  set input $branch
  set index 0
  set copies $chain
  for {set k 0} {$k < $extra} {incr k} {
    lappend copies [lindex $chain end]
  }
  set count [llength $copies]
  foreach buffer $copies {
    set copy [odb::dbInst_create $block [$buffer getMaster] [file dirname $gate]/feedbuf_$index]
    [$copy findITerm A] connect $input
    set input [odb::dbNet_create $block [file dirname $gate]/feednet_$index]
    [$copy findITerm Y] connect $input
    set cx [expr {round($x0 + ($x - $x0) * double($index) / $count)}]
    set cy [expr {round($y0 + ($y - $y0) * double($index) / $count) + 1080}]
    incr index
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
  }
  set clock_pin [$icg findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $input
  # Leave the old ones as a dummy load on the leaf
  if {[llength $chain]} {
    set last [[[lindex $chain end] findITerm Y] getNet]
    [[lindex $chain end] findITerm Y] disconnect
    odb::dbNet_destroy $last
  }
  puts "cts: $gate fed from [$branch getName] instead of [$leaf getName] through [llength $copies] delay buffers beside it"
  return [list [$leaf getName] [$branch getName] [llength $copies]]
}
set hub_feed {{} {} 0}
if {$::dcg_hub_feed} {
  set hub_feed [feed_gate_from_branch u_hub_gate/u_gate/u_icg $::dcg_hub_feed_extra]
}

# Move the port registers' trunks with the hub
# Sign-off counts the port budgets and the port registers' 50 ps window from
# the mean over the top's own registers, and the hub's 5,690 of the 7,278
# pull it early with them: on the first routed pass with the hub fed
# (top-signoff-hub5) the port registers lay up to 96 ps after it at SS.
# The sample and error banks hang on the register tree, whose trunk from the
# clock port's buffer holds seven delay buffers that the builder put in to
# balance it against the tiles; each taken out moves them about 15 ps
# earlier at SS. The code bank's gate hangs on a leaf of the tiles' tree
# behind two delay buffers (one shared with another sink), and is fed from
# that leaf directly. Two more copies of the delay buffer on the hub's feed
# then bring the mean back between them: on placement parasitics the port
# registers lay from -27.6 to +29.4 ps of the mean at SS and from -6.2 to
# +33.1 ps at FF (scratch run top-hub-11, runs/top_hub_pass.rst).
proc shorten_trunk {root count} {
  if {$count == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    error "cts: no $root"
  }
  set chain {}
  set net [[$inst findITerm A] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match delaybuf* [$driver getName]]} break
    if {[llength [$net getITerms]] != 2} {
      error "cts: [$net getName] in the trunk before $root has [llength [$net getITerms]] pins"
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] < $count} {
    error "cts: only [llength $chain] delay buffers before $root, $count to take out"
  }
  set first [lindex $chain end-[expr {$count - 1}]]
  set input [[$first findITerm A] getNet]
  set pin [$inst findITerm A]
  set old [$pin getNet]
  $pin disconnect
  foreach buffer [lrange $chain end-[expr {$count - 1}] end] {
    set out [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$out ne $old} {
      odb::dbNet_destroy $out
    }
  }
  odb::dbNet_destroy $old
  $pin connect $input
  puts "cts: $root fed from [$input getName]: $count of its [llength $chain] delay buffers taken out"
  return $count
}
proc feed_gate_from_leaf {gate} {
  set block [ord::get_db_block]
  set icg [$block findInst $gate]
  if {$icg eq "NULL"} {
    error "cts: no gate $gate"
  }
  set pin [$icg findITerm CLK]
  set chain {}
  set net [$pin getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *delaybuf* [$driver getName]]} break
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $chain]} {
    error "cts: no delay buffer before $gate"
  }
  $pin disconnect
  $pin connect $net
  set removed 0
  foreach buffer [lreverse $chain] {
    set out [[$buffer findITerm Y] getNet]
    if {[llength [$out getITerms]] > 1} break
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    incr removed
  }
  puts "cts: $gate fed from [$net getName] past [llength $chain] delay buffers, $removed of them taken out"
  return [llength $chain]
}

# Clock the read-back registers later
# With three delay buffers out of the register tree's trunk, the clock end's
# read-back registers (u_clk_end/ack_data, which drive prdata) lay earliest of
# the port registers: on make-signoff-8 sign-off read them from 321.4 to 329.1
# ps at SS against a mean of 379.6 ps: sign-off counted 20 of the 1,128 port
# registers more than 50 ps before it, the earliest ack_data[12]: 19 of the
# 20 read-back registers lie there, and the twentieth is likely the
# read-back error flag ack_error at 328.5 ps, beside ack at 328.0 ps (the
# sample, error and code banks lay from 339.0 to 416.6 ps). So every
# u_clk_end/ack* register is moved; ack_error and ack were added after
# make-signoff-9 had started with ack_data alone. The read-back data come
# from the accumulators with 372 ps of setup slack and leave for the pclk
# side under a 5 ns bound, so a later clock costs them nothing (the paths
# of ack and ack_error were not read; the stage's repair follows): their
# clock pins get a branch of their own behind two of the tree's delay
# buffers (about 40 ps at SS), one branch on each leaf net that feeds them.
proc delay_sinks {pattern count master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cts: no cell $master_name"
  }
  set by_net {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} continue
    if {[$pin getNet] eq "NULL"} {
      error "cts: [$inst getName] has no clock net"
    }
    dict lappend by_net [[$pin getNet] getName] $pin
  }
  if {![dict size $by_net]} {
    error "cts: no register matches $pattern"
  }
  set index 0
  set moved 0
  dict for {name pins} $by_net {
    set net [$block findNet $name]
    set sx 0
    set sy 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {round($sx / double([llength $pins]))}]
    set y [expr {round($sy / double([llength $pins]))}]
    set input $net
    for {set k 0} {$k < $count} {incr k} {
      set buffer [odb::dbInst_create $block $master readback_delaybuf_$index]
      [$buffer findITerm A] connect $input
      set input [odb::dbNet_create $block readback_delaynet_$index]
      [$buffer findITerm Y] connect $input
      $buffer setLocation $x [expr {$y + $k * 1080}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    foreach pin $pins {
      $pin disconnect
      $pin connect $input
      incr moved
    }
  }
  puts "cts: $moved clock pins of $pattern behind $count delay buffers on each of [dict size $by_net] leaf nets"
  return $moved
}

set trunk_cut 0
set code_gate_bypassed 0
set readback_delayed 0
if {$::dcg_hub_feed} {
  set trunk_cut [shorten_trunk clkbuf_regs_0_clk $::dcg_regs_trunk_cut]
  set code_gate_bypassed [feed_gate_from_leaf u_code_bank/u_gate/u_icg]
  set readback_delayed [delay_sinks {u_clk_end/ack*} 2 BUFx16f_ASAP7_75t_L]
}

# Give the tiles' resets a branch of their own
# The compute reset's synchronizer drives the tiles' rst_n, whose hold the
# tile's view asks 109 ps at FF, and the hub's synchronous resets, whose
# setup is short once the hub is clocked earlier. Hold repair delayed the
# shared trunk for the tiles and broke setup into the reduction's increments
# by 29 ps at global route (scratch run top-hub-1). An inverter of its own
# beside the trunk's, from the synchronizer's output, now drives the 16 pins,
# so that their delay stays on their branch; the buffers left without a load
# are removed.
proc split_tile_resets {trunk_net} {
  set block [ord::get_db_block]
  set trunk [$block findNet $trunk_net]
  if {$trunk eq "NULL"} {
    error "cts: no net $trunk_net"
  }
  set inverter ""
  foreach iterm [$trunk getITerms] {
    if {[$iterm isOutputSignal]} {
      set inverter [$iterm getInst]
    }
  }
  if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]]} {
    error "cts: $trunk_net is not driven by an inverter"
  }
  set source [[$inverter findITerm A] getNet]
  set pins {}
  set branch_buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dcg_tile"} continue
    set pin [$inst findITerm rst_n]
    # Each pin must reach the trunk through buffers only
    set net [$pin getNet]
    while {$net ne $trunk} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "cts: [$inst getName]/rst_n reaches $trunk_net through [expr {$driver eq "" ? "no driver" : [$driver getName]}]"
      }
      lappend branch_buffers $driver
      set net [[$driver findITerm A] getNet]
    }
    lappend pins $pin
  }
  if {[llength $pins] != 16} {
    error "cts: [llength $pins] tile reset pins, expected 16"
  }
  set branch [odb::dbNet_create $block tile_rst_n]
  set split [odb::dbInst_create $block [$inverter getMaster] tile_rst_n_inv]
  [$split findITerm A] connect $source
  [$split findITerm Y] connect $branch
  lassign [$inverter getLocation] x y
  $split setLocation $x [expr {$y + 1080}]
  $split setPlacementStatus PLACED
  foreach pin $pins {
    $pin disconnect
    $pin connect $branch
  }
  # Remove the branch's buffers that now drive nothing
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [lsort -unique $branch_buffers] {
      set out [[$inst findITerm Y] getNet]
      set loads 0
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads || [llength [$out getBTerms]]} continue
      set branch_buffers [lsearch -all -inline -not -exact $branch_buffers $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
    }
  }
  puts "cts: 16 tile reset pins on tile_rst_n beside $trunk_net, $removed buffers without a load removed"
  return $removed
}
set reset_buffers_removed 0
if {$::dcg_hub_feed} {
  set reset_buffers_removed [split_tile_resets clk_rst_n]
}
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
dict set clock hub_gate_delay_buffers_moved [lindex $hub_feed 2]
dict set clock register_trunk_delay_buffers_out $trunk_cut
dict set clock code_gate_delay_buffers_bypassed $code_gate_bypassed
dict set clock readback_clock_pins_delayed $readback_delayed
dict set clock tile_reset_buffers_removed $reset_buffers_removed
write_summary $reports/4_cts.summary [dict merge $figures $clock]

# Run checks
set failures 0
incr failures [check_constraints]
incr failures [check_legal_placement]
incr failures [check_macros]
if {$failures} {
  error "cts: $failures checks failed"
}
