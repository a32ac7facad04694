Second top pass
===============

The second pass takes the top from synthesis to GDS again with the fixes that
the first pass's sign-off run (``top-signoff-1``, record of the top's
sign-off run) called for.
It ran in this checkout on a new machine, on the tile of run
``tile-final-2`` (58.4% of its core, views written one corner a session),
at 8 threads to global route and 10 in detailed routing.

What changed since the first pass
---------------------------------

.. list-table::
   :header-rows: 1

   * - Miss in ``top-signoff-1``
     - Change
     - Commit
   * - setup -44.5 ps, every endpoint from ``cfg_step`` through the STEP
       decode to the increment registers
     - the reduction registers a one-hot copy of ``STEP`` on the hub's gated
       clock, loaded from the ``clk`` end's next ``STEP`` (an RTL change,
       recorded in the plan's opening section)
     - ``10417f2``
   * - port-register skew 58.8 ps at SS, ``pclk`` clock-pin slew 197.6 ps
     - the tree's leaf clusters are at most 20 um across
       (``-sink_clustering_max_diameter 20``)
     - ``dceb217``, ``195b1de``
   * - 112 data slews over 320 ps at SS, hold -4.8 ps at FF
     - repair at global route with 20% slew and capacitance margins, a 10 ps
       setup margin and a 25 ps hold margin (flat timing read the tiles'
       hold paths 8 ps worse than the views)
     - ``dceb217``
   * - ``scan_out[8]`` without a buffer
     - a BUFx4 after the ``pclk`` chain's stitch
     - ``dceb217``
   * - VSS drop 4.33% in the channel rows under the tiles' grid halo
     - the tiles' macro grid has a halo of 0.5 um, so the rails beside the
       tiles get via stacks (every 10.8 um on the row at y = 250.56 um)
     - ``dceb217``
   * - detailed routing 3 h 19 min, the ninth pass 28 minutes for 25 M3
       shorts against the grid's via stacks
     - eight passes, and only M3 markers against ``VDD`` or ``VSS`` are
       accepted, which the grid-via stage clears
     - ``4fd29bc``

The pass was started at commit ``1b25acc``'s flow with the top's RTL of
``7b8e40f``.
Commit ``3f4f8c5`` then changed only the start of an assertion in
``rtl/top/dcg.sv``; a synthesis of the top at ``3f4f8c5`` in another folder
gave a netlist that differs from this pass's only in 10 source-line
attributes (``(* src = "rtl/top/dcg.sv:283.20" *)`` against ``297.20`` and
the like), so the layout is the one that the committed RTL gives.
Since the top's stages hash their inputs, a later ``make`` reruns the top
from synthesis.

Placement and clock tree
------------------------

The placement check (``top-place-3``, ideal clocks, placement parasitics)
reads setup +81.8 ps and hold +11.9 ps, 52,756 cells of 7,497 um2,
global-route overflow 0 and hub usage 73% mean, against -52.5 ps, +11.9 ps
and 51,488 cells in the first pass (``top-place-hubreset``): the STEP decode
no longer reaches the increment registers in the same cycle.

The clock tree (``4_cts``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-cts-1`` (first pass)
     - ``top-cts-2``
   * - setup, before repair
     - -111.2 ps
     - -138.7 ps
   * - setup and hold after repair
     - +1.3 ps, +8.4 ps
     - +7.6 ps, +8.8 ps
   * - top sinks at SS
     - 402 to 495 ps
     - 347.6 to 494.4 ps (skew 146.7 ps, mean 400.8 ps)
   * - tile clock pins at SS
     - 217 to 239 ps
     - 210.6 to 236.4 ps (skew 25.8 ps)

Global route
------------

Global routing (``top-grt-2``) left no overflow, and before repair read
setup +12.5 ps at SS and hold -21.4 ps at FF (TNS -1,461.8 ps), against
-90.8 ps and -51.7 ps in the first pass (``top-route-2``).
``repair_design`` with the 20% margins inserted 464 buffers on 273 nets
(284 slew and 2 capacitance violations), and setup repair found nothing to
do.
Hold repair with its 25 ps margin found 6,091 endpoints.

The worst hold path runs from a tile's ``regr_neg`` output to the
reduction's input register of the same bit, one flop a bit:

.. code-block:: text

   146.2 ^ g_phase[11].u_tile/clk (dcg_tile)
   307.9 v g_phase[11].u_tile/regr_neg[79] (dcg_tile)                 (view's arc 161.7)
   308.5 v u_reduction/g_entry[79].entry_neg[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   ...
   187.0 ^ u_hub_gate/u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
   295.3 ^ clkbuf_leaf_147_hub_clk/A (BUFx16f_ASAP7_75t_L)             (wire 43.0)
   324.1 ^ u_reduction/g_entry[79].entry_neg[11]$_DFF_P_/CLK
   -21.4   slack (VIOLATED)

The hub's gated branch reaches the input registers about 60 ps after the
tiles' own registers at FF (the tile pin at 146 ps plus its internal tree),
so every one of the 2,560 regressor bits needs its own delay cell, since each
drives one flop.
Each delay cell that repair inserts on global-route parasitics reroutes its
nets incrementally, and the router then counts overflow over the whole die:
samples of the process stack showed ``FastRouteCore::getOverflow3D`` and
``check2DEdgesUsage`` under ``RepairHold::makeHoldDelay`` every time, and a
breakpoint counted 73 insertions in 55 s, and 37 in about 40 s ten minutes
later.
With one to three delay cells an endpoint, the first pass of hold repair
alone would have taken hours, so the run was stopped after 80 minutes of
hold repair, with nothing written.

Hold repair on held parasitics
------------------------------

A session on the same clock-tree database tried the repair on the global
route's parasitics written as SPEF (``estimate_parasitics -global_routing
-spef_file``) and read back over placement estimates, so that the resizer
estimates only the nets that it changes:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS
     - Hold WNS at FF
     - Time
   * - global-route parasitics
     - +12.5 ps
     - -21.4 ps (TNS -1,461.8 ps)
     -
   * - placement estimates alone
     - -122.2 ps
     - -77.2 ps
     -
   * - the global route's SPEF read back
     - +18.2 ps
     - -20.3 ps (TNS -1,353.7 ps)
     - 48 s
   * - after ``repair_design`` (396 buffers)
     - +27.9 ps
     - -20.3 ps
     - 42 s
   * - after hold repair (8,040 delay cells, 6,137 endpoints)
     - +27.9 ps
     - +25.0 ps
     - 6 min 39 s

The read-back parasitics read the router's own figures to within 6 ps of
setup and 1 ps of hold, and hold repair took minutes instead of hours.
Detailed placement then crashed (SIGSEGV in ``GlobalRouter::addDirtyNet``
from the router's callback on a moved cell), because the incremental route
was started only after the repair, so the router did not know the nets that
repair had made.
The route stage (``flow/top/route.tcl``) now holds the parasitics this way
for hold repair alone, and starts the incremental route ahead of it.

The route stage with the held parasitics (``top-grt-3``, 34 minutes at 8
threads) repeated the global route and the repair of slew and capacitance
(464 buffers on 273 nets, as in ``top-grt-2``), found no setup violation, and
inserted 8,032 delay cells for 6,130 hold endpoints:

.. code-block:: text

   route: global route overflow 0
   5_grt_before: setup WNS 12.5 ps, TNS 0.0 ps (SS); hold WNS -21.4 ps, TNS -1461.8 ps (FF)
   [INFO RSZ-0038] Inserted 464 buffers in 273 nets.
   [INFO RSZ-0046] Found 6130 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8032 hold buffers.
   5_grt: setup WNS 22.2 ps, TNS 0.0 ps (SS); hold WNS 3.5 ps, TNS 0.0 ps (FF)

After the incremental route of the new nets and legalization (largest move
24.3 um), hold reads +3.5 ps on the global route's own parasitics, where the
repair saw +25.0 ps on the held ones: the delay cells' nets, estimated from
placement during the repair, are longer or slower once routed.
The worst hold paths are now scan paths in the hub (``QN`` to ``SI`` through
one delay cell, +3.5 ps) and the refresh bus into the accumulators (+8.8 ps);
the regressor inputs follow at +11.4 ps.
The first pass lost about 15 ps of hold between this point and sign-off, so
hold at FF may miss again after the detailed route; the repair after
extraction (``top-eco``) is the stage that would mend it.

Where the delay cells go
------------------------

Most of the endpoints are the reduction's 2,560 input registers, each fed by
one tile output with a short path: the view's arc from a tile's clock pin to
``regr_neg`` is 161.7 ps at FF, about 47 ps of it after the tile's own tree
(115.2 ps at FF).
The tree already delays the register tree by a chain of seven BUFx16f
(``delaybuf_3_clk`` to ``delaybuf_9_clk``) and the hub's gate by one more, to
balance the tiles' internal insertion, and on the global route the input
registers' clock arrives within the spread of the tiles' own registers
(259 to 302 ps against 147 to 171 ps at the tiles' pins plus 115 ps, at FF,
from one arrival report for both, in a scratch session on the clock-tree
database after a global route).
The 25 ps margin is what turns most of them into endpoints, so each of the
2,560 needs one delay cell or more.
Freeing the kit's HB delay cells for the repair alone, tried in a scratch
session, cut the count from 8,040 to 5,939, not enough to be worth cells
that the flow otherwise keeps off (that session then crashed, as above,
because its slew repair had run outside the incremental route).
The next pass needs a smaller count with the same margin: the input
registers on a branch that arrives earlier than the tiles' registers, as
the setup slack of 571 ps into them allows.

Detailed route
--------------

``make -o top-grt top-route`` routed the saved global route of ``top-grt-3``
in detail at 14 threads (run ``top-route-4``) in 98 minutes: pin access 6,
track assignment about 30, the first two passes 30 and 36, the other seven
26 in all, peak 29.6 GB.

.. code-block:: text

   route: violations by iteration: 23368, 4883, 4297, 394, 76, 41, 38, 36, 34
   route: 34 markers on M3 against a supply, 0 others
   pdn_vias: 34 of 34 markers are on M3 against a supply
   pdn_vias: removed 61 grid vias; 0 markers had none

The first pass's route (``top-route-3``, 8 threads) counted 21,932, 4,394,
3,589, 329, 53, 26, 25, 25 and then 0 in a ninth pass of 28 minutes.
Every marker left here is a signal against a grid via stack on M3, as the
route stage accepts, and the grid-via stage took out the 61 vias under them.
Whether the routed top is clean is for the final stage's check and the
sign-off run's drc, which did not run in this session: the extraction, GDS
and sign-off run of the second pass are still to be done, from
``build/top/5_vias.odb``.
