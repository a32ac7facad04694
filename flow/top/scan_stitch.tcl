# dcg scan stitching

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
set block [ord::get_db_block]

# Chain 8: the pclk flops between scan_in[8] and scan_out[8], which the RTL ties low
scan_stitch pclk {{scan_in[8] scan_out[8]}} *meta*

# Buffer the end of chain 8
# The flow buffered the ports before the stitch, so the chain's last flop
# would drive scan_out[8] directly.
set port [$block findBTerm {scan_out[8]}]
set chain_net [$port getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_out_8_buffer]
set port_net [odb::dbNet_create $block scan_out_8_port]
$port disconnect
$port connect $port_net
[$buffer findITerm A] connect $chain_net
[$buffer findITerm Y] connect $port_net
set core [$block getCoreArea]
set port_box [$port getBBox]
set buffer_x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - 10000)}]
set buffer_y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - 10000)}]
$buffer setLocation $buffer_x $buffer_y
$buffer setPlacementStatus PLACED
global_connect
puts "scan_stitch: scan_out\[8\] buffered by [$buffer getName] at ([expr {$buffer_x / 1000.0}], [expr {$buffer_y / 1000.0}])"

# Collect the top's own clk flops
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match *meta* [$inst getName]]} continue
  if {[scan_clock_port [$inst findITerm CLK]] ne "clk"} continue
  if {![$inst isPlaced]} { error "scan_stitch: [$inst getName] is not placed" }
  set gate ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [[$iterm getInst] getName]
    }
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName] $inst $gate]
}
set count [llength $flops]
if {$count < 8} { error "scan_stitch: only $count clk flops for 8 chains" }

# Chains 0 to 7 go on from the last tile of the chain through one slab of the top's flops to scan_out[c]. The slabs
# split the die by x with equal counts, and each is walked in an even number of upright columns, so that it ends at
# the south edge where the scan ports are.
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
for {set chain 0} {$chain < 8} {incr chain} {
  set slab [lrange $flops [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]

  # Order each clock gate's flops in columns of their own
  # A hop between two branches of the tree carries their skew, which changes
  # sign between the corners. In the fourth pass the clk reset synchronizer,
  # on the ungated branch 93 ps ahead of the hub's gated branch at FF, fed an
  # entry register's scan input; hold repair put its delay cells on the
  # reset's own net and setup fell to -66.3 ps at SS (make-signoff-4). The
  # gated groups go first and the ungated flops last, so that every crossing
  # runs from the later branch at FF to the earlier one.
  set ordered {}
  set gates [lsort -unique [lmap flop $slab {lindex $flop 4}]]
  if {[lindex $gates 0] eq ""} {
    set gates [concat [lrange $gates 1 end] [list ""]]
  }
  foreach gate $gates {
    set group [lsearch -all -inline -exact -index 4 $slab $gate]
    set xs [lmap flop $group {lindex $flop 0}]
    set ys [lmap flop $group {lindex $flop 1}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set pitch [expr {sqrt(3.0 * $width * $height / [llength $group])}]
    set columns [expr {max(2, 2 * int(round($width / $pitch / 2.0)))}]
    set keyed {}
    foreach flop $group {
      lassign $flop x y name inst
      set column [expr {min($columns - 1, int(($x - $x_low) * $columns / double($width)))}]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $name $inst]
    }
    lappend ordered {*}[lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  }

  # find where the tile chain meets the port, behind the port buffers
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail $port
  set net [$port getNet]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { error "scan_stitch: scan_out\[$chain\] has no driver" }
    set master [[$driver getMaster] getName]
    if {$master eq "dcg_tile"} break
    if {![string match BUF* $master]} {
      error "scan_stitch: scan_out\[$chain\] is driven by $master [$driver getName], not by a tile"
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  set tile [$driver getName]

  # insert the slab
  $tail disconnect
  set previous $net
  foreach flop $ordered {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $block $inst]
  }
  $tail connect $previous
  puts [format "scan_stitch: chain %d from %s to scan_out\[%d\], %d top flops behind %d clock gates and the ungated clock" \
    $chain $tile $chain [llength $ordered] [llength [lsearch -all -inline -not -exact $gates ""]]]
}
