Top clock tree and routing
==========================

The top was rebuilt from synthesis on the views of the routed tile
(``tile-route-1``), written one corner a session from the tile's constraints
without a driving cell, and with the reset synchronizers moved from the north
strip into the hub.
Placement came out exactly as in the clean rebuild from another checkout,
which shows the flow repeats at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Note
   * - ``top-place-hubreset``
     - -52.5
     - -1,059.2
     - +11.9
     - ideal clocks, no timing repair in the place stage
   * - ``top-cts-1``, before repair
     - -111.2
     - -12,074.6
     - -93.0
     - propagated clocks, placement parasitics
   * - ``top-cts-1``
     - +1.3
     - 0.0
     - +8.4
     - after repair at both corners
   * - ``top-route-1``, global route before repair
     - -68.5
     - -4,188.1
     - -30.9
     - global-route parasitics
   * - ``top-route-1``, global route after repair
     - -14.0
     - -203.5
     - -43.1
     - 96 slew buffers, 1,088 hold buffers
   * - ``top-route-2``, global route before repair
     - -90.8
     - -5,633.2
     - -51.7
     - hub's M2 and M3 thinned
   * - ``top-route-2``, global route after repair
     - -3.7
     - -5.1
     - -1.4
     - 614 hold buffers

With the hub reset, the worst placed paths no longer start at the reset.
They start at ``cfg_step`` in the hub and fan out through the STEP decode to
the 1,040 increment registers, on x1 and x2 drivers with slews up to 190 ps,
because the place stage repairs only slew and capacitance:

.. code-block:: text

   Startpoint: u_clk_end/cfg_step[1]$_SDFFE_PN0P_
   Endpoint: u_reduction/increment[557]$_DFF_P_
       10   34.3  191.5  116.1  397.6 v u_reduction/_31728_/Y (NOR2x2_ASAP7_75t_L)
                                 -52.5   slack (VIOLATED)

Timing repair after the tree sized them up and closed setup at +1.3 ps.

The tree builder read each tile's insertion from its view (164 to 207 ps at
SS) and drove the tile pins early:

.. code-block:: text

   4_cts: slow clk arrival at top sinks 401.6 to 495.3 ps over 7270
   4_cts: slow clk arrival at tiles sinks 216.7 to 239.0 ps over 16

With the tile's own 197 ps, the tiles' registers are clocked at about 414 to
436 ps, inside the spread of the top's registers.
The top's own skew of 94 ps at SS comes from the gated branches (the code
bank and the hub gate) against the free one, which the builder padded with
delay buffers.

After global routing the worst setup paths run from ``scan_enable`` to the
register file's ``pclk`` registers in the north strip, which only the flow's
constraints time (sign-off holds ``scan_enable`` by case analysis in both
modes).
The worst hold paths are two scan links inside the code bank, from a register
on the gated bank clock to one on the free clock, which repair left at
-43.1 ps:

.. code-block:: text

   u_code_bank/code[207]$_SDFF_PN0_ -> u_code_bank/active$_DFF_P_   -43.1
   u_code_bank/code[175]$_SDFF_PN0_ -> u_code_bank/tile_reset$_DFF_P_ -33.5

Detailed routing then took 53 minutes for its first pass on 8 threads and
left 28,577 violations, most of them end-of-line keep-outs, shorts and
spacing on M2 and M3 in the standard-cell areas.
The following passes left 7,409, 6,528, 764, 137 and then 47 to 49 from the
fifth pass on, each of those passes taking about a minute and a half:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47.
   Viol/Layer          M3
   Metal Spacing        7
   Short               40

All 48 markers of the tenth pass's report are between a signal and VDD or VSS
on M3, and 47 of them lie in the hub (x 133 to 210 um, y 136 to 223 um).
There the signal tracks on M3 meet the landing pads of the grid's via stacks
from the M2 rails to the M7 straps, which stand every 10.8 um along every
row, and the router cannot move a supply wire.
The tile routes clean with the same kind of stacks at its lower density.

The run never finished.
From about the tenth pass on, each pass took up to ten minutes and the router
grew from 23 GB to 44 GB, until the kernel stopped it for want of memory,
2 hours 10 minutes into detailed routing and with nothing written:

.. code-block:: text

   elapsed time = 00:09:51, memory = 39627.61 (MB).
   Out of memory: Killed process 7201 (openroad.bin) total-vm:45001888kB, anon-rss:43982564kB

The route stage is now split.
The global route, its repair and the fill are saved with their guides
(``5_1_grt.odb``), and detailed routing runs from them in a session of its
own that stops after ten passes, so that a run ends with a database and its
markers.
The global route also gives the hub's M2 and M3 less room (adjustments of
0.4 and 0.45 over the hub against 0.25 elsewhere), to send signals away from
the via stacks.
The hub's M3 needs more room: fewer stacks in the hub (a wider M7 pitch
there, or stacks to an M5 strap only), or a lower global route capacity on
M3 in the hub so that the signals leave it for M4 and up.

The second run, with the hub's M2 and M3 thinned, had no overflow either.
Its detours cost 22 ps of setup before repair, but repair then left only
-3.7 ps of setup and -1.4 ps of hold, against -14.0 ps and -43.1 ps in the
first run; the two code-bank scan links no longer appear.
Its global route is saved with its guides (``5_1_grt.odb``).
Its first detailed pass counted about a third fewer markers at the same
points (2,000 at 20% and 4,125 at 30%, against 3,152 and 5,666 in the first
run), and had not finished when this pass of work ended.

Third run: detailed routing from the saved global route
--------------------------------------------------------

Run ``top-route-3`` routed the second run's saved global route in detail, in
a session of its own on 8 threads (``make top-route``, which kept every
earlier stage by its inputs' hashes). The passes left:

.. code-block:: text

   route: violations by iteration: 21932, 4394, 3589, 329, 53, 26, 25, 25, 0

The 25 markers of the sixth to eighth passes were the same kind as in the
first run (21 or 22 shorts and 4 spacing markers, all on M3 between a signal
and a supply). The ninth pass, whose wider rip-up windows took 28 minutes
and the router's peak of 42.95 GB, cleared them, and the router stopped
there with no marker and no net without wires. Detailed routing took
3 hours 19 minutes; the wire is 1,140 mm, most of it on M3 and M4
(251 and 249 mm).

The machine has 47 GB. While the ninth pass grew past 40 GB a 24 GB swap
file was added to the machine so that the kernel would not stop the run as
it stopped the first one; the pass stayed at about 42 GB and did not page
out; the file was removed after the pass. A top route needs the machine to itself.

The grid-via stage (``flow/top/pdn_vias.tcl``) found no marker in the
router's last report and removed nothing; on the first run's report it
would have removed 87 vias (40 V2 and 47 V3) under its 48 markers.

Final database and GDS
----------------------

``make top-final`` (run ``top-final-1``) extracted the routed top, timed it
at SS and FF with the tiles' views, merged the tile's GDS into the top's and
drew the picture:

.. code-block:: text

   6_final: setup WNS -44.5 ps, TNS -409.8 ps (SS); hold WNS -4.8 ps, TNS -13.7 ps (FF)
   6_final: slow clk arrival at top sinks 387.5 to 487.7 ps over 7270
   6_final: slow clk arrival at tiles sinks 208.4 to 244.8 ps over 16
   final: 56195 cells of the top's own, 7865.4 um2, 15.4% SLVT
   check: check_setup clean
   check: placement legal
   check: supply pins and grids, 0 problems

Every setup miss starts at ``u_clk_end/cfg_step[1]``, the STEP
configuration register at the clk end of the APB crossing, and ends at the
reduction's increment registers through the STEP decode (14 endpoints from
-44.5 to -0.1 ps). The register sits on the branch of the tree that serves
the top's port registers, which is balanced to the tiles' internal latency,
so it launches at 448 ps while the increment registers on the hub's gated
branch capture at 392 ps: 56 ps of the miss is that skew, the rest is the
decode's fanout to 1,040 registers (two placement buffers and an AND2x6 with
16 loads). At global route the same paths were within 3.7 ps; extraction
added the wire of the hub's detours. The five hold misses (-4.8 to -0.8 ps
at FF) run from tiles' outputs to the code bank and the reduction.
The ECO that would mend both needs another detailed route of the whole top
(on the routed tile, the ECO's route redid track assignment and a first
pass as long as the route's own), which this pass did not have time for;
the structural fix is to give the STEP decode a register of its own next to
the increment registers, or to put ``cfg_step`` on the hub's branch.

.. image:: images/dcg_top_routed.png
   :width: 600
