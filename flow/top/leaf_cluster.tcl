# dcg leaves of the code bank's gated clock, regrouped along the strip
#
# The code bank's 840 registers stand in the strip at the top's right edge,
# about 8 um wide and 300 um tall. The tree builder's sink clustering groups
# them poorly there: with a 20 um limit on a leaf's diameter, leaves of 30
# sinks spanned up to 211 um (half-perimeter) after the tree, and their far
# pins reached a clock slew of 150 ps at TT against the limit of 60 in the
# second pass's sign-off run (clocks group). Smaller groups (16) and the
# builder's own sizing left leaves of up to 118 and 126 um (scratch trials on
# the second pass's placement).
#
# This step keeps the builder's tree and its leaf buffers, and deals the
# sinks out again: the sinks of all the gated clock's leaves, in order along
# the strip, go in runs of equal size to the leaf buffers in the same order,
# and each leaf buffer moves to the middle of its run. The levels above the
# leaves are unchanged. The caller legalizes.
#
# Sourced from cts.tcl after clock_tree_synthesis. Reports each leaf's
# half-perimeter before and after, and fails if a leaf still spans more than
# leaf_span_limit um.

set leaf_span_limit 50.0

proc leaf_cluster_half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
}

proc leaf_cluster {root_pattern} {
  set block [ord::get_db_block]
  # The leaf nets: each driven by a leaf buffer of this root's tree
  set leaves {}
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_$root_pattern" [$net getName]]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq ""} {
      error "leaf_cluster: [$net getName] has no driver"
    }
    lappend leaves [list $net $driver $sinks [leaf_cluster_half_perimeter $net]]
  }
  if {[llength $leaves] < 2} {
    error "leaf_cluster: [llength $leaves] leaf nets match $root_pattern"
  }
  set before [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 3}]]

  # All sinks in order along the strip (y, then x: lsort is stable), and the leaf buffers in
  # the same order
  set all {}
  foreach leaf $leaves {
    foreach iterm [lindex $leaf 2] {
      lassign [[$iterm getInst] getLocation] x y
      lappend all [list $y $x $iterm]
    }
  }
  set all [lsort -integer -index 1 $all]
  set all [lsort -integer -index 0 $all]
  set leaves [lsort -command {apply {{a b} {
    lassign [[lindex $a 1] getLocation] ax ay
    lassign [[lindex $b 1] getLocation] bx by
    expr {$ay < $by ? -1 : ($ay > $by ? 1 : 0)}
  }}} $leaves]

  # Deal them out in runs of equal size
  set count [llength $leaves]
  set total [llength $all]
  set start 0
  set index 0
  foreach leaf $leaves {
    lassign $leaf net driver
    set end [expr {($index + 1) * $total / $count}]
    set run [lrange $all $start [expr {$end - 1}]]
    set xs {}
    set ys {}
    foreach entry $run {
      lassign $entry y x iterm
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    $driver setLocation [lindex $xs $middle] [lindex $ys $middle]
    set start $end
    incr index
  }
  set after [tcl::mathfunc::max {*}[lmap leaf $leaves {leaf_cluster_half_perimeter [lindex $leaf 0]}]]
  puts [format "leaf_cluster: %s: %d sinks over %d leaves, widest leaf %.1f um before, %.1f um after" \
    $root_pattern $total $count $before $after]
  if {$after > $::leaf_span_limit} {
    error [format "leaf_cluster: %s: a leaf spans %.1f um, over %.1f" $root_pattern $after $::leaf_span_limit]
  }
  return [list $before $after]
}

# Register sinks left on a trunk net far from its driver
# The register tree's builder left u_code_bank/active on a level-2 net whose
# driver stands 138 um away in the hub, beside the right strip's leaf buffer
# 35 (5 um off): its clock pin read 170 ps of slew at SS after the tree, the
# worst of the top (scratch trial on the second pass's placement). Each
# register sink more than stray_distance um from its net's driver moves to
# the nearest leaf net below it whose buffer is within stray_reach um, and so
# gets the leaf level's delay like its neighbours. Tiles' clock pins are left
# alone: their nets are the macro tree's.
# A trunk is any clock net but a clknet_leaf net, so the builder's last
# H-tree level (clknet_<level>_<n>__leaf_<clock>) counts too: pclk has no
# clknet_leaf nets at all, its level-3 buffers stand by its root, and on one
# of them the reset synchronizer and four request registers hung 92 and 100 um
# from the buffer, at a clock slew of 80 ps at TT (third pass, sign-off run
# top-signoff-6). The sinks that find no leaf within reach are grouped, each
# group within stray_group um of its first sink, and each group gets a leaf
# buffer of its own at its centre, driven from the trunk.
set stray_distance 40.0
set stray_reach 15.0
set stray_group 30.0
set stray_buffer BUFx4_ASAP7_75t_L

proc leaf_cluster_strays {} {
  set block [ord::get_db_block]
  set leaves {}
  set trunks {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_* $name] && ![string match net* $name]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![[$driver getMaster] isCoreAutoPlaceable]} {
      continue
    }
    if {![string match BUFx* [[$driver getMaster] getName]] && ![string match INVx* [[$driver getMaster] getName]]} {
      continue
    }
    if {[regexp {^clknet_leaf_\d+_(.*)$} $name -> root]} {
      dict lappend leaves $root [list $net $driver]
    } else {
      lappend trunks [list $net $driver]
    }
  }
  set moved 0
  set left 0
  set orphans {}
  foreach trunk $trunks {
    lassign $trunk net driver
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ||
          [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {(abs($x - $dx) + abs($y - $dy)) / 1000.0 <= $::stray_distance} {
        continue
      }
      set best ""
      set best_distance $::stray_reach
      dict for {root candidates} $leaves {
        foreach candidate $candidates {
          lassign $candidate leaf buffer
          if {$leaf eq $net} {
            continue
          }
          lassign [$buffer getLocation] bx by
          set distance [expr {(abs($x - $bx) + abs($y - $by)) / 1000.0}]
          if {$distance <= $best_distance && [leaf_cluster_same_tree $leaf $net]} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        dict lappend orphans $net $iterm
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "leaf_cluster: %s moved from %s to %s, %.1f um from its buffer" [$inst getName] [$net getName] \
        [$best getName] $best_distance]
      incr moved
    }
  }

  # Give each group of the other strays a leaf buffer of its own
  set master [[ord::get_db] findMaster $::stray_buffer]
  if {$master eq "NULL"} {
    error "leaf_cluster: no master $::stray_buffer"
  }
  set added 0
  dict for {net iterms} $orphans {
    while {[llength $iterms]} {
      set first [lindex $iterms 0]
      lassign [[$first getInst] getLocation] fx fy
      set group {}
      set rest {}
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        if {(abs($x - $fx) + abs($y - $fy)) / 1000.0 <= $::stray_group} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set iterms $rest
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      set name [format "clkstray_%d" $added]
      while {[$block findInst $name] ne "NULL"} {
        set name ${name}_
      }
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block [format "clknet_stray_%d_%s" $added [$net getName]]]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf
        puts [format "leaf_cluster: %s moved from %s to the new leaf buffer %s" [[$iterm getInst] getName] \
          [$net getName] $name]
      }
      incr left [llength $group]
      incr added
    }
  }
  puts "leaf_cluster: $moved stray register sinks moved to a leaf, $left to $added new leaf buffers"
  return [list $moved $left $added]
}

# Whether a leaf net hangs below the trunk net: walk up from the leaf's buffer
proc leaf_cluster_same_tree {leaf trunk} {
  set net $leaf
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {$net eq $trunk} {
      return 1
    }
  }
  return 0
}
