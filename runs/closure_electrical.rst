Slew and capacitance at the top
===============================

Sign-off's electrical group failed on the third pass (``top-signoff-6``):
87 data pins over the 320 ps slew limit at SS, 392.4 ps the worst, on 31
nets. No capacitance or fanout limit was broken. The worst lines of
``timing/func/SS/max_slew.rpt``::

    u_clk_end/place10600/A                  0.320000    0.392362   -0.072362 (VIOLATED)
    u_reduction/place11428/A                0.320000    0.377799   -0.057799 (VIOLATED)
    u_reduction/g_entry[42].entry_pos[4]$_DFF_P_/SI    0.320000    0.365754   -0.045754 (VIOLATED)
    u_reduction/g_entry[41].entry_neg[4]$_DFF_P_/QN    0.320000    0.365739   -0.045739 (VIOLATED)
    u_regfile/_596_/A                       0.320000    0.365206   -0.045206 (VIOLATED)

Cause
-----

Each of the 31 nets was traced from the final netlist and DEF of
``top-final-6`` to its driver and its farthest load.

.. list-table::
   :header-rows: 1

   * - Driver
     - Nets
     - Farthest load
   * - reduction entry register, ``SDFHx1`` ``QN``
     - 25
     - the buffer that placement's repair put by the adder, 73 to 115 um
       away; the scan input on the same net is the next register, under
       1 um away
   * - register file ``reg_mix`` and ``reg_rtz`` inverters, ``INVx1``
     - 3
     - the ``clk`` end's buffers in the hub, 110 to 113 um away
   * - ``BUFx3`` in a channel, ``INVx3`` in the sample bank
     - 2
     - 167 and 135 um away
   * - ``BUFx5`` in the ``clk`` end with 35 loads
     - 1
     - 69 um away

The earlier reading of the entry registers' nets as long scan hops was
wrong: no register moved after placement (every flop of ``3_place.odb`` is
within 6.7 um of its place in ``6_final.odb``), and the scan hop of each of
these nets is under 1 um. The length is the functional branch. The
reduction's entry registers are placed by the tiles' outputs that feed them,
and their adder sits up to 115 um further into the hub; placement's repair
buffered the branch at its far end, so the flop's weak output drives the
whole wire. Repair at global route keeps slews a fifth under the limit, but
on these nets the estimate was low, and the detailed route's wire took them
over. The two tile output pins in the list drove 37 fF of top wire from a
``BUFx2`` inside the tile, against a budget of 10 fF at the tile.

Fix
---

- Tree stage (``flow/top/cts.tcl``): ``repair_design -slew_margin 40
  -cap_margin 40`` on placement's parasitics, after the tree and before
  timing repair, so that a weak driver whose routed slew comes out about 1.4
  times the estimate is buffered while placement still has room. On the
  third pass's tree this buffered 993 nets with 1,922 cells.
- Global-route stage (``flow/top/route.tcl``): a second slew repair after
  hold repair and its legalization, on the read-back of a fresh global
  route (a fresh global route of the second pass had already read 44 pins
  at 207 to 333 ps, ``top-grt-7``). The first repair keeps its 20% margins.
- Tile (``flow/tile/place.tcl``, tile SDCs): every output is driven by a
  ``BUFx4``, and its load budget is the longest top wire that its group
  drove in the third pass, 40 fF for the codes, regressors and scan outputs
  and 25 fF for ``regr_valid`` (tile rebuilt as ``tile-final-4``).

Two fixes were tried and dropped:

- ``repair_design -max_wire_length 60`` at global route. On live global-route
  parasitics each buffer reroutes its nets, and ``top-grt-8`` made no
  progress in 10 minutes. The same limit at the tree stage gave 8,639
  buffers, and 100 um gave 2,918, against 1,922 for the margins above.
- ``set_max_fanout 24`` in the flow constraints, for the ``clk`` end's
  ``BUFx5`` with 35 loads. Timing-driven placement's repair stopped on it
  (``[CRITICAL RSZ-2008] buffering pin input316/Y: wire step options
  empty``, the scan-enable input buffer), so the fanout limit is not set;
  the margins above cover that net's slew instead.

The post-route ECO stage is still off (``TOP_ECO=0``); it is the next step
for whatever the pass below leaves.

Result
------

The fourth pass (``make-signoff-4``, ``top-signoff-9``) carries these fixes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass (``top-signoff-6``)
     - Fourth pass (``top-signoff-9``)
   * - data pins over 320 ps at SS
     - 87 on 31 nets
     - 1, the output port ``code[823]``
   * - worst data-pin slew at SS
     - 392.4 ps
     - 352.5 ps
   * - clock pins over 60 ps at TT
     - 6
     - 0

The one pin left is a port of the top, driven from the code bank's port
register across the east strip. It is left to the post-route ECO stage,
which is still off.
