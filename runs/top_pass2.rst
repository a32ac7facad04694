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
Whether the routed top is clean was left to the final stage's check and the
sign-off run (next sections).

Final database
--------------

``make -o top-route top-final`` (run ``top-final-2``) extracted the grid-via
stage's database and stopped on the supply check:

.. code-block:: text

   6_final: setup WNS 13.4 ps, TNS 0.0 ps (SS); hold WNS 9.8 ps, TNS 0.0 ps (FF)
   [WARNING PSM-0038] Unconnected shape on net VSS at (305.100um, 174.411um) - (314.928um, 174.429um), layer: M1.
   check: supply pins and grids, 1 problems

Two VSS rails in the strip at the top's right edge (x 305.1 to 314.9 um,
y 174.42 and 187.38 um) lie under a single M7 strap and so have one via stack
each, and the grid-via stage had taken both out; 76 instances on them (cells,
fillers and taps) had no VSS.
The first pass's 48 markers had not fallen on such a rail.
The stage now keeps a stack that is the last whole one on its rail segment,
with its marker (``276e52b``), and the final stage then passed its checks
(``top-final-3``).

The sign-off run below then showed that three other stacks still broke the
M3 spacing rule: the stage had taken out the M3-M4 via, whose M3 shape is
the larger (496 by 34 nm), and left the M2-M3 via, whose shape (486 by 28 nm)
the marker did not touch but which still stood within spacing of the signal
and no longer fed anything.
The stage now takes out both M3 vias of a stack that it breaks
(``4f3653a``): 62 vias removed, 2 stacks kept (``top-final-4``, the same
timing and cells).

.. code-block:: text

   pdn_vias: kept the VSS stack at 306.18 187.38, the last on its rail
   pdn_vias: kept the VSS stack at 306.18 174.42, the last on its rail
   pdn_vias: marker left: Metal Spacing (net:VSS net:net13906)
   pdn_vias: marker left: Metal Spacing (net:VSS net:net13912)
   pdn_vias: removed 62 grid vias, kept 4 in 2 stacks with 2 markers; 0 markers had none
   6_final: setup WNS 13.4 ps, TNS 0.0 ps (SS); hold WNS 9.8 ps, TNS 0.0 ps (FF)
   6_final: slow clk arrival at top sinks 349.1 to 459.6 ps over 7278
   6_final: slow clk arrival at tiles sinks 205.1 to 234.6 ps over 16
   final: 64729 cells of the top's own, 8520.7 um2, 11.4% SLVT
   check: supply pins and grids, 0 problems

Both kept stacks then still carried their markers (the routing check below
found exactly these two).
The stage now also narrows a kept stack's two M3 vias to the longest run of
their own cuts that stays 50 nm clear of the marker, twice M3's end-of-line
keep-out; the narrow via's shape lies inside the old one, so no spacing to
any other shape shrinks (``f813577``, ``top-final-5``):

.. code-block:: text

   pdn_vias: VIA34_1_7_78_78_cuts5 at 306.102 174.42 in place of VIA34_1_7_78_78, clear of Metal Spacing (net:VSS net:net13906)
   pdn_vias: VIA23_1_7_78_78_cuts5 at 306.102 174.42 in place of VIA23_1_7_78_78, clear of Metal Spacing (net:VSS net:net13906)
   pdn_vias: VIA34_1_7_78_78_cuts3 at 306.024 187.38 in place of VIA34_1_7_78_78, clear of Metal Spacing (net:VSS net:net13912)
   pdn_vias: VIA23_1_7_78_78_cuts3 at 306.024 187.38 in place of VIA23_1_7_78_78, clear of Metal Spacing (net:VSS net:net13912)
   pdn_vias: removed 62 grid vias, kept 4 in 2 stacks (4 narrowed) with 0 markers left; 0 markers had none
   check: supply pins and grids, 0 problems

Timing, cells and the extraction are the same in ``top-final-2`` to
``top-final-5``: the stage changes only grid vias.
Setup came out 8.8 ps worse than at global route (+22.2 ps) and hold 6.3 ps
better (+3.5 ps), so the post-route ECO was not needed for timing.
The cell count is 64,729: the 52,756 of placement, the tree, 464 slew and
capacitance buffers and 8,032 hold delay cells.
The picture is ``runs/images/dcg_top_routed_pass2.png``.

Sign-off run without drc
------------------------

``signoff run signoff/dcg.toml -j 6 --only`` every group but drc and record,
on ``top-final-3`` (run ``top-signoff-2``, version 1.6d, 31 minutes beside
the other runs of this section), with the tile counted by its views and by
its own run ``tile-signoff-5``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 397 s
           fail slew/func/SS: 44 pins over; worst u_reduction/place11028/A 0.3796 ns (at most 0.32), u_reduction/place11518/A 0.3731 ns (at most 0.32)
           fail slew/func/TT: 3 pins over; worst u_clk_end/_3091_/A2 0.3246 ns (at most 0.32), u_clk_end/_3346_/A3 0.3228 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst u_clk_end/_3091_/A2 0.3235 ns (at most 0.32), u_clk_end/_3346_/A3 0.3217 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 401 s
   FAIL  clocks       14 of 16 items passed, 1088 s
           fail slew/func/TT: 150.45 ps (at most 60), u_code_bank/code[830]$_SDFF_PN0_/CLK; 24 of 7362 pins over
   PASS  gatesim      18 of 18 items passed, 1158 s
   PASS  ir           2 of 2 items passed, 1232 s
   FAIL  routing      5 of 6 items passed, 1615 s
           fail rules/Metal_Spacing/M3: 5 in .../routing/violations.txt: VSS and net13764 at 155.133 135.517 um, VSS and net13792 at 122.481 136.102 um, VSS and net13877 at 198.081 177.142 um and 2 more
   PASS  mutants      2 of 2 items passed, 1852 s
   figures: ... synth_cells=50770 die_area_um2=1.1331e+05 cell_area_um2=8520.7 wire_length_um=1.1054e+06
            power_mw=146.9 period_ns=1 setup_slack_ns=0.013447 hold_slack_ns=0.009837
   SIGNOFF FAIL dcg (not signed off): 25 passed; failed: routing, clocks, electrical;
            not applicable: frozen, antenna, rebuilt, faults; not run: drc, record

Every miss of ``top-signoff-1`` but the data slews is gone: slack passes at
every mode and corner (setup +13.4 ps at SS, hold +9.8 ps at FF), the
port-register skew is 46.2 ps at SS against 50, the drop passes (the
channel rows' stacks), ``scan_out[8]`` is buffered.
What is left:

- **routing**: five M3 spacing markers against grid stacks. Three were the
  M2-M3 vias that the grid-via stage had left under a removed M3-M4 via, and
  two the stacks that it kept (``top-final-2`` above); both are mended in
  that stage. ``signoff run ... --only routing,lvs`` on ``top-final-4``
  (``top-signoff-3``) found only the two kept stacks' markers, and on
  ``top-final-5``, with the kept stacks narrowed (``top-signoff-4``), both
  groups pass:

  .. code-block:: text

     PASS  lvs          7 of 7 items passed, 574 s
     PASS  routing      6 of 6 items passed, 1224 s
- **clocks**: 24 clock pins over 60 ps at TT, 150.45 ps the worst. They sit
  on two leaves of the code bank's gated clock and on one register
  (``u_code_bank/active``) that the register tree left on a trunk net
  whose driver stands 138 um away in the hub. The code bank's 840 registers
  fill the strip at the right edge, about 8 um wide and 300 um tall, and the
  builder's sink clustering, with its 20 um limit, still made leaves of 30
  sinks spanning up to 211 um there (``clknet_leaf_19``: 30 sinks from
  y = 89 to 296 um). Trials on this pass's placement, in scratch sessions:
  groups of 16 left leaves of up to 118 um, the builder's own sizing 126 um.
  ``flow/top/leaf_cluster.tcl`` (``803b515``, for the next pass) deals the
  bank's sinks out again in runs along the strip to the same leaf buffers
  and moves each buffer to its run, and moves a stranded register to the
  leaf below its trunk: widest leaf 211 to 42 um, code-bank clock pins over
  60 ps at SS (placement parasitics) 16 to 0, and the tree stage's figures
  unchanged (setup +7.6 ps, hold +9.2 ps; scratch runs of ``cts.tcl`` at
  4 and 8 threads, ``top-cts-3`` and ``top-cts-4``, the same figures). With
  a 40 um bound the step stopped on its 42 um leaf, so its bound is 50.
  The route stage on it, in scratch folders, gave at the flow's 8 threads
  setup +10.8 ps and hold +10.0 ps with 8,567 hold cells (``top-grt-5``;
  this pass: +22.2 ps, +3.5 ps, 8,032), and at 6 threads +0.0 ps and
  +1.2 ps (``top-grt-4``). Before repair its hold is 11 ps worse on the same
  tile-to-reduction paths (-32.6 ps against -21.4 ps): the hub's clock
  reaches the reduction's registers about 20 ps later on the global route
  (495.6 ps against 475.5 ps at SS at the input budgets' reference register),
  while the tree stage's own figures are the same; the cause was not found
  in this session. At 8 threads the step stays in the flow for the next
  pass, whose setup margin at global route is thus about 11 ps smaller.
- **electrical**: 44 data pins over 320 ps at SS (379.6 ps the worst), on 19
  nets. Eleven are a reduction entry register's ``QN`` (SDFHx1) driving its
  functional buffer and the next register's scan input 70 to 155 um away;
  the others are buffers, one register and one inverter on nets of 58 to
  199 um (two of them the ``clk`` end's fan-outs of 28 and 36), and the two
  ``reg_mix`` nets. Repair at global route kept 20%
  slew margin and still left them, since detailed routing lengthened these
  nets. A swap of the 19 drivers to SLVT, which needs no new wire, left 13
  pins over at SS (336 ps the worst, the rest on drivers already SLVT or on
  buffers' long output nets) with setup and hold unchanged to 0.1 ps (scratch
  session on ``top-final-5``), so buffers are needed. They need repair on the
  extracted route (the ECO stage, with ``repair_design``) or shorter scan
  hops; a detailed route's worth of time either way, so this pass leaves
  them open.

drc ran on its own on ``top-final-5`` (``signoff run ... -j 8 --only drc``,
run ``top-signoff-5``, 51 minutes) and passes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3066 s
           note: the deck ran on 231 of the die's 1152 windows; --seed draws others
           note: 217787 markers lie in 18 rules that stock blocks break too, and are not judged

The other 921 windows were not checked in this run.
Taken together, ``top-signoff-2`` (every group but drc, on ``top-final-3``),
``top-signoff-4`` (routing and lvs on ``top-final-5``) and ``top-signoff-5``
(drc on ``top-final-5``) cover every group of the sign-off run on the second
pass, with ``top-final-3`` and ``top-final-5`` differing only in grid vias;
the open groups are clocks and electrical.

Project checks on the second pass
---------------------------------

On ``top-final-3`` (the checks read the final databases, which
``top-final-4`` and ``top-final-5`` change only in grid vias):

.. code-block:: text

   scan_shift: top: PASS 9 chains, 41885 flops, 47907 bits compared, in 228 s
   slvt: tile              15177    3210  21.2%    32%  met
   slvt: top's own         64729    7390  11.4%    32%  met
   slvt: flat (16 tiles)  307561   58750  19.1%    32%  met
   flat_timing: mode   corner   setup WNS     setup TNS    hold WNS      hold TNS  (ps)
   flat_timing: func   SS            12.9           0.0        14.9           0.0
   flat_timing: func   TT           146.3           0.0        15.0           0.0
   flat_timing: func   FF           221.4           0.0         0.5           0.0
   flat_timing: shift  SS           438.6           0.0        14.9           0.0
   flat_timing: shift  TT           573.5           0.0        15.0           0.0
   flat_timing: shift  FF           645.9           0.0         0.5           0.0
   clock: flat   SS      top_port_registers/tile_port_registers skew 66.6 ps at most, tile mean -7.7 ps from the top's
   power_report: full window: total 200.6212 mW, internal 125.0341 mW, switching 74.6340 mW, leakage 0.9531 mW
   power_report: idle window: total 5.6575 mW, internal 3.1905 mW, switching 1.0162 mW, leakage 1.4508 mW
   power_report: FIGURE idle_power_ratio_pct 2.82 (top level, limit 15%, MET)

Flat timing across the hierarchy is met in both modes at every corner:
setup +12.9 ps at SS and hold +0.5 ps at FF, the worst hold paths from the
tiles' regressor registers into the reduction's input registers
(``g_phase[5].u_tile/u_regressor.regr_pos[6]`` to
``u_reduction/g_entry[6].entry_pos[5]``); the first pass read -45.0 ps and
-13.0 ps.
The 25 ps hold margin at global route is what holds the tile-to-hub paths
here, 9.3 ps less than the views read.
The idle power (``metrics-idle-power``) was read on the final database as
``top-final-4`` left it; the netlist and extraction are those of
``top-final-3``.
