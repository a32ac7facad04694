Fourth top pass
===============

The fourth pass is the one that ``make signoff`` built in a clean clone of
``9329654`` on a new machine, with every stage rebuilt from the committed
files (run ``make-signoff-4``). Its flow carries the fixes for the third
pass's misses (runs/top_pass3.rst): the tiles' views corrected for on-chip
variation (runs/closure_views.rst), tile outputs driven by ``BUFx4`` with
load budgets, the tree stage's slew repair with 40% in hand, a second slew
repair after hold repair (runs/closure_electrical.rst), leaf buffers of
their own for far clock sinks (``02a253c``), and hold margins at global
route from the measured shift to extraction (runs/closure_clock_plan.rst).
The post-route ECO stage stayed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (run)
     - Time
     - Outcome
   * - tile to GDS (``tile-final-5``)
     - 28 minutes
     - setup +166.0 ps at SS, hold +5.5 ps at FF, 15,144 cells,
       2,220.7 um2, 58.6% of the core, 0 route markers (the figures of
       ``tile-final-4``)
   * - synthesis and placement (``top-place-5``)
     - 29 minutes
     - setup +81.6 ps, hold +11.8 ps; 52,168 cells
   * - tree (``top-cts-9``)
     - 10 minutes
     - top sinks 365.4 to 466.4 ps at SS and 228.8 to 310.2 ps at FF,
       tile pins 210.3 to 227.7 ps at SS; before repair -13.3 ps and
       -102.2 ps; slew repair 1,818 buffers in 956 nets; 2,795 hold cells;
       after repair +37.9 ps and +7.5 ps; 85 far sinks on 10 leaf buffers
   * - global route and repair (``top-grt-9``)
     - 27 minutes
     - no overflow; before repair -8.0 ps and -35.4 ps; 33 slew buffers,
       setup repaired to +13.3 ps; 3,327 hold endpoints on 4,613 hold
       cells; 9 slew buffers after them; after the incremental route setup
       **-66.3 ps** (TNS -3,001.2 ps), hold -3.4 ps
   * - detailed route, 14 threads (``top-route-6``)
     - 1 h 41 min, peak 29.5 GB
     - 23,347, 5,188, 4,548, 451, 78, 47, 42, 41, 41 markers by pass; 40 on
       M3 against a supply, 1 other
   * - grid vias and extraction (``top-final-7``)
     - 15 minutes
     - 76 vias removed, two narrowed, no marker left; setup **-98.9 ps**
       at SS (TNS -6,821.4 ps), hold +0.6 ps at FF; 61,859 cells of the
       top's own, 8,398.2 um2, 12.8% SLVT; 7,308 cells named by hold repair
       (11,115 in the third pass)

The route stage went on from a global route at -66.3 ps, since
``make signoff`` runs every stage to the end so that one pass shows every
open item.

Setup: the reset synchronizer's scan hop
----------------------------------------

Every failing path starts at the ``clk`` reset synchronizer and ends at a
reduction increment register, whose reset logic it feeds. The worst at
``top-final-7``::

    u_reset/u_clk_sync/q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)            403.9
    u_reset/u_clk_sync/q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     77.2    481.1
    hold21422/Y (BUFx2_ASAP7_75t_L)                          30.1    511.8
    hold17544/Y (BUFx2_ASAP7_75t_L)                          23.9    536.0
    hold15521/Y (BUFx2_ASAP7_75t_L)                          20.8    557.2
    hold17545/Y (BUFx2_ASAP7_75t_L)                          28.3    585.5
    hold15300/Y (BUFx2_ASAP7_75t_L)                          51.4    638.2
    u_reset/u_clk_sync/_3_/Y (INVx13_ASAP7_75t_L)            24.9    666.9
    ...
    u_reduction/increment[946]$_DFF_P_/D                            1422.4
    slack (VIOLATED)                                                 -98.9

The five delay cells sit on the reset's own net, ahead of its buffer tree.
Scan stitching had made the synchronizer the scan predecessor of an entry
register, ``g_entry[41].entry_pos[2]``, and the two hang on different
branches of the tree: the synchronizer on the ungated branch of the
register tree, behind seven delay buffers that the tree builder put at its
root, and the entry register four levels below the hub's clock gate. Cells
dominate the first branch and wire the second, so their order changes with
the corner. At the start of the global-route stage::

    corner   synchronizer clock   entry register clock
    SS       422.0 ps             388.7 ps
    FF       231.5 ps             323.9 ps

At FF the scan hop missed hold by 32.3 ps before repair, and the 13 ps of
extra clock uncertainty that the stage puts on the 2,561 registers that
capture a tile output reached this scan input too, since it belongs to such
a register. Hold repair met the hop with delay cells on the synchronizer's
output, which every reset path then crosses, and at SS those paths start
33 ps late as well.

Fix, judged at global route
---------------------------

- Scan stitching (``flow/top/scan_stitch.tcl``): each chain's slab is
  walked one clock gate's flops at a time, the gated groups first and the
  ungated flops last, so that a chain crosses between branches once per
  group and from the later branch at FF to the earlier one.
- Global-route stage (``flow/top/route.tcl``): the extra margin is for the
  data from the tiles only. The first hold repair leaves out the scan
  inputs of the 2,561 registers, and a second repair gives them the 14 ps
  of every other endpoint.

Scratch run ``top-grt-10`` (placement ``top-place-6`` and tree
``top-cts-10`` on the same commit with the two changes) gave the result
below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-grt-9`` (the pass)
     - ``top-grt-10`` (the fix)
   * - tree: hold before repair at FF, hold cells
     - -102.2 ps, 2,795
     - -101.9 ps, 2,609
   * - global route, before repair: setup at SS, hold at FF
     - -8.0 ps, -35.4 ps (TNS -1,029.4 ps)
     - +6.3 ps, -22.8 ps (TNS -208.6 ps)
   * - hold endpoints repaired, hold cells
     - 3,327, 4,613
     - 1,418 and then 247 scan inputs, 1,763 + 255 = 2,018
   * - after the incremental route: worst ``clk`` setup at SS
     - -66.3 ps (reset synchronizer to increment)
     - +31.0 ps (the same path)
   * - after the incremental route: hold at FF
     - -3.4 ps
     - +3.8 ps
   * - overflow
     - 0
     - 0

The stage's own worst setup in ``top-grt-10`` is -4.3 ps, on the flow's
``scan_enable`` paths to the ``pclk`` register file's scan enables (the
flow constraints give them 1,000 ps with the scan controls free, against
+54.8 ps in ``top-grt-9``). Sign-off's constraints hold ``scan_enable`` at 0
in func and give it the 10 ns test period in shift, so it is not a sign-off
path, and it is left to the next pass. The fix has not been routed.

Sign-off
--------

The tile's run (``tile-signoff-9``, signoff 1.6d, -j 4) passes 26 groups
and fails ``record`` alone: power 7.54 mW against the 7.10 mW recorded,
from the ``BUFx4`` output drivers and their 40 fF budgets. The tool's
``--record`` wrote the new figure (``tile-signoff-10``, power and record
only), so the tile passes again once the whole run is repeated.

The top's run (``top-signoff-9``, -j 8, 65 minutes) passes 23 groups and
fails these::

    FAIL  electrical   slew/func/SS: 1 pins over; worst code[823] 0.3525 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.098917 ns, u_reset/u_clk_sync/q$_DFF_P_/QN to
                       u_reduction/increment[946]$_DFF_P_/D; 208 of 16984 endpoints miss
    FAIL  lvs          shorts: u_accumulators/_12062_ to u_accumulators/_12099_
    FAIL  routing      rules/Short/M2 at 156.510 206.973 um (the same short)
    FAIL  levels       the tile's report says FAIL (its record, above)
    FAIL  record       power_mw 153.45 against 147.09; setup_slack_ns

``clocks`` passes in both modes, so the far sinks' leaf buffers (``02a253c``)
close the third pass's ``pclk`` miss. ``electrical`` is down from 87 pins
on 31 nets to one output port, ``code[823]``. The M2 short is the one
marker that the detailed route left away from the supply stacks; the route
stage accepts markers so that sign-off reports them, and it is the first
that was not on M3 at a grid via. ``drc`` passes on the 231 windows that it
drew.

The project's checks in ``make-signoff-4``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func
     - setup -99.4 ps at SS (the path above), hold -6.7 ps at FF
       (TNS -22.1 ps) on eight tile-to-entry paths; TT met
   * - flat timing, shift
     - setup +468.8 ps at SS, hold -6.7 ps at FF
   * - scan shift
     - pass, tile 2 chains of 2,158 flops, top 9 chains of 41,885
   * - four-state reset
     - pass
   * - SLVT share
     - tile 21.2%, top's own 12.8%, flat 19.5%
   * - utilization
     - tile 58.6%
   * - idle power ratio
     - 2.81% (201.30 mW full, 5.65 mW idle at TT)
   * - clock arrival, flat at SS
     - ``clk`` registers 370.0 to 476.9 ps (106.9 ps spread)

Hold across the hierarchy reads +0.6 ps at FF by the tiles' views and
-6.7 ps flat, so the views are optimistic again by about 7 ps on the
tile-to-entry paths. The worst flat path has no hold cell: its data leaves
the tile's new ``BUFx4`` at 289.2 ps and reaches the entry register at
299.6 ps. While the hand-off models were made, ``write_timing_model`` was
found to add the SDC's ``set_load`` to every load of its output tables,
and the tile's SDC now sets 40 fF there (``9a67d16``), so each view's
clock-to-output arc reads the tile's output as if loaded twice, late by
the difference. The hand-off models shift each table's load axis by the
port's SDC load; the flow's views (``flow/tile/abstract.tcl``) do not yet,
and are next.

Next
----

- Route the scan and hold-margin fix (``top-grt-10``).
- Correct the flow's tile views for the double-counted output load, as
  the hand-off models do.
- Repair the one slew on ``code[823]`` and the M2 short with the post-route
  ECO stage, or reroute.
- Record the top's figures with ``--record`` once the pass signs off.

