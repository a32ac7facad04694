Tile core correction trial
==========================

The plan sizes the tile's core so that the routed tile fills 58% of it, and
corrects the size once after the first routed run (plan, Floorplan).
The first routed tile (run ``tile-route-1``) filled 53.0%: the floorplan
allowed 15% growth from the scan netlist for the tree and repair, and the tile
grew 4.3%.

Run ``tile-route-58`` took the same synthesis result through the tile flow in
a scratch checkout with that one figure changed (``growth 0.043`` in
``flow/tile/floorplan.tcl``), at 4 threads, with ``make tile-final``:

.. code-block:: text

   floorplan: core 3815.0 um2 at 58% utilization, 2:1
   floorplan: core 87.264 x 43.740 um (162 rows), die 89.424 x 45.900 um
   route: violations by iteration: 4427, 488, 251, 4, 0
   final: setup WNS 152.4 ps, TNS 0.0 ps (SS); hold WNS 6.5 ps, TNS 0.0 ps (FF)
   final: slow insertion 195.1 ps mean, 183.5 to 207.5, skew 24.0 ps
   final: utilization 58.4% of 3816.9 um2 core, taps included, target 58%

The smaller tile routes clean, with setup and hold as in the first tile
(+136.0 ps and +6.6 ps).

The scratch checkout was then signed off with ``signoff run
signoff/dcg_tile.toml -j 4``. Its first run lacked the model's vectors, so
the benches and everything that runs them failed; after ``make vectors``
those groups ran again with ``--only`` in a folder of their own:

.. code-block:: text

   PASS  placement, size, structure, grid, equiv, crossings, lvs, electrical, parasitics,
         corners, slack, rtl, exceptions, clocks, constrained, sdc, routing, drc   (first run)
   FAIL  record       figures differ from the recorded tile's (core 3816.9 against 4208.7 um2)
   N/A   lock         the scratch checkout has no lock beside it
   PASS  design, coverage, bench, gatesim, power, mutants, ir                    (second run)
   figures: power_mw=7.1035 ir_drop_pct=0.257

So the corrected tile passes every group that it can pass outside the
project's checkout: its record and the lock comparison need the real one.

Why it is not in the flow yet
-----------------------------

The top's grid of slots follows the tile's outline, and the hub is one slot
across and two slots and a channel high. With the current tile
(93.852 x 48.060 um) the hub is 93.852 x 108.000 um, 10,136 um2, and holds
6,242 um2 of the top's cells after the clock tree, 61.6% (measured on the
clock-tree database of run ``top-cts-1``). With the corrected tile the hub
would be 89.424 x 103.680 um, 9,271 um2, and the same cells would fill 67.3%
of it before the route's repair buffers. The hub is already where the route
leaves its markers (record of the top's clock tree and routing). The correction therefore goes in
together with a full top rebuild and with room for the hub's cells: the
top's own cells are 44,457 at synthesis against a ceiling of 34,000, which
is the other open item of this floorplan.

In the flow
-----------

The corrected core went into the flow (``flow/tile/floorplan.tcl``, growth
0.043) with the next top rebuild.
``make tile-final`` in this checkout gave the same tile as ``tile-route-58``,
which sign-off passed again there (``tile-signoff-3``).
The project's check on the routed database:

.. code-block:: text

   utilization: level         cell um2    area um2  utilization  target  deviation
   utilization: tile            2229.8      3816.9        58.4%     58%      +0.4

The check was run by ``scripts/metrics.py utilization`` with the first top's
final database as its top input, since the rebuilt top was not yet routed,
so only its tile line is taken from this run.
