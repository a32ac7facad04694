# dcg flow constraints

# Clock plan switch
# 1 feeds the hub's gate from the clock branch above its leaf and gives the
# tiles' resets a branch of their own (flow/top/cts.tcl), and times the ports
# in the flow against the mean over every register, the tiles' included
# (below). On the release's placement it took the hold cells at global route
# from 8,531 to 4,391 with setup at +32.5 ps (scratch run top-hub-3,
# runs/closure_clock_plan.rst, section Hub feed); 0 gives the release's tree.
# That run's post-route ECO stopped on a pin without an access point
# (runs/top_hub_pass.rst); the ECO now routes in a session of its own and
# starts a new one on such a stop (flow/top/eco_route.sh).
# The clock tree stage reads it from here.
set ::dcg_hub_feed 1

# With the hub so fed, the top's own registers no longer arrive on average
# with the tiles', and the flow names its reference.
if {$::dcg_hub_feed} {
  # Port reference against the built tree
  # Sign-off reads the layout flat, and its port budgets count from the clock
  # register nearest the mean arrival over every register, 34,528 of the 41,806
  # in the 16 tiles. Here each tile is a macro, which that mean leaves out, so
  # the two agree only while the top's registers arrive on average with the
  # tiles'. This reference gives each tile's clock pin the weight of its
  # registers at the pin's arrival plus their mean insertion, both from the
  # tile's views of the corner (dcg_tile_CORNER.clock), and names the top
  # register nearest that mean at every corner, as sign-off names one nearest
  # its own.
  proc ::dcg_flow_reference {clock} {
    if {$clock ne "clk" || !([info exists ::clock_tree_built] && $::clock_tree_built)} {
      return [at_mean_arrival $clock]
    }
    set latencies [dict get [::clock_arrival::latencies] clk]
    set sums {}
    set counts {}
    set tops {}
    dict for {pin corners} $latencies {
      set is_tile [expr {[[[$pin instance] cell] name] eq "dcg_tile"}]
      dict for {corner time} $corners {
        if {$is_tile} {
          set view [::dcg_tile_clock_view $corner]
          set time [expr {$time + 1e-12 * [dict get $view insertion_ps]}]
          set weight [dict get $view registers]
        } else {
          set weight 1
        }
        dict incr counts $corner $weight
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $weight * $time}]
      }
      if {!$is_tile} {
        lappend tops $pin
      }
    }
    if {![llength $tops]} {
      error "dcg_flow_reference: no register of the top's own on clk"
    }
    set means [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
    set ranked {}
    foreach pin $tops {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising clk]} continue
      set off 0.0
      dict for {corner time} [dict get $rising clk] {
        set off [expr {max($off, abs($time - [dict get $means $corner]))}]
      }
      lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
      error "dcg_flow_reference: no upright register on clk"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set ::clock_arrival::chosen(clk,$label) $pin
    dict for {corner mean} $means {
      puts [format "dcg_flow_reference: %s mean %.1f ps over %d registers; %s within %.1f ps" \
        $corner [expr {1e12 * $mean}] [dict get $counts $corner] $label [expr {1e12 * $off}]]
    }
    return [list -clock clk -reference_pin $pin]
  }

  # A tile's registers and mean insertion at a corner of this session: the scenes
  # slow and fast of the flow, or the one corner of a hand-off session.
  proc ::dcg_tile_clock_view {corner} {
    if {[dict exists {slow ss fast ff} $corner]} {
      set view [dict get {slow ss fast ff} $corner]
    } elseif {[info exists ::env(HANDOFF_CORNER)]} {
      set view [string tolower $::env(HANDOFF_CORNER)]
    } else {
      error "dcg_tile_clock_view: no tile view for corner $corner"
    }
    set file $::env(DCG_TILE_VIEWS)/dcg_tile_$view.clock
    set stream [open $file]
    set figures [read $stream]
    close $stream
    if {![dict exists $figures registers] || ![dict exists $figures insertion_ps]} {
      error "dcg_tile_clock_view: $file lacks registers or insertion_ps"
    }
    return $figures
  }
}

# Place and repair against func with the scan controls free, so that shift paths get hold repair too.
set scan_controls_free 1
source $::env(DCG_FUNC_SDC)


# Output ports are repaired to 250 ps, not the 320 ps of the specification:
# the code bank's port registers drive them across the east strip, and the
# route stage's repair, which keeps a fifth in hand on global-route
# parasitics, still let code[823] reach 352.5 ps after detailed routing
# (fourth pass, top-signoff-9), about 1.4 times its estimate, as on the weak
# drivers of the third pass. 250 ps less a fifth, times 1.4, is 280 ps.
set_max_transition 250 [all_outputs]
