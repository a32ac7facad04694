Reset order of the handshake
============================

The case
--------

After an ACC write the request toggle of the register file stays at 1 (an
odd count of handshake transfers).
A ``presetn`` pulse of one ``pclk`` edge resets that toggle to 0 at the same
``pclk`` edge at which the synchronized reset rises again.
The two changes reach the ``clk`` end through separate synchronizers: the
toggle through ``u_clk_end/u_req_sync`` and the reset through
``u_reset/u_cfg_sync``.
When the toggle arrives later than the reset, the ``clk`` end leaves reset
with ``req_sync`` still at 1 against ``req_seen`` at its reset value 0, takes
that as a new request, and then takes the toggle's fall as another one.
The request fields have no reset, so both actions repeat the last ACC write,
and the accumulator loses what adaptation learned since that write.

Run ``reset-order-1``: the bench ``tb/dcg_reset_order_tb.sv`` on the RTL of
``e822e98`` in Icarus, at ``pclk`` 10 ns with ``clk`` edges 300 ps after
``pclk`` edges.
It stands in for the first stages of the two synchronizers, so that the
request toggle (0 to 900 ps in 150 ps steps) and the synchronized
``presetn`` (0 to 600 ps in 300 ps steps) reach ``clk`` with delays of
their own, 21 cases in all.
Each case writes ``MIX`` = 0, ``CONTROL`` = ``ADAPT`` 1 and ``STEP`` 7 and
``ACC[5]`` = 0x00100, runs 60 cycles of random valid samples and error
signs, idles 40 cycles, gives the one-edge pulse and reads ``ACC[5]``.

.. code-block:: text

   FAIL req delay 300 ps, reset delay 0 ps: the clk end acted 2 times after the pulse with no new request
   FAIL req delay 300 ps, reset delay 0 ps: ACC[5] changed from 0xfff00 to 0x00100 after the pulse
   FAIL req delay 300 ps, reset delay 0 ps: ACC[5] read 0x00000100, pslverr 0; expected 0xffffff00, pslverr 0
   ...
   CASES 21 FAILURES 20
   RESET ORDER FAIL

Every case with the reset undelayed and the toggle 300 ps or more late
failed, five cases with four broken rules each.
With the reset delayed as long as the toggle or longer, nothing acted.

The repair
----------

Commit ``04cff61`` adds ``req_clear`` to ``rtl/top/dcg_clk_end.sv``: the
reset clears it, it is set once ``req_sync`` is 0, and the handshake flops
(``req_seen``, ``access``, ``ack``) stay in reset until it is set.
The register file resets the toggle to 0, so a 1 seen before that is always
a level from before the reset.
With the repair the interface required a ``pclk`` period of at least five
``clk`` periods, a figure that counted no crossing delay; it is now seven
(last section).
At the required ratio the ``clk`` end is in reset, with its acknowledge at 0,
before the register file leaves reset, and the toggle's 0 reaches the ``clk``
end before any new request can, so the wait always ends and neither end
takes a toggle from before the reset as a new one.

Runs on the repaired RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``reset-order-2``
     - the 21 cases above on ``04cff61``
     - 21 of 21 pass, 220 s
   * - ``reset-order-3``
     - ``make check-reset-order`` on ``a729fd7``: 8 cases (toggle 0, 300,
       600 and 900 ps; reset 0 or 600 ps) at ``pclk`` 10 ns and 8 at 5 ns,
       side by side; ``make check-reset-order-faults``
     - both periods pass (79 and 76 s); the clk end without ``req_clear``
       fails 3 of 8 cases with ``the clk end acted 2 times after the pulse
       with no new request``
   * - ``top-bench-fix``
     - ``signoff run --only design,bench,coverage`` on the RTL of
       ``04cff61``
     - all three pass; coverage 322 of 322 lines and 101 of 101 branches
   * - ``top-mutants-fix``
     - ``signoff run --only mutants`` on ``04cff61``
     - passes, 497 s, with the four survivors of the earlier top runs; the
       draw took no mutant in ``req_clear``

The layout: ``make-signoff-12``
-------------------------------

The change reaches the top's netlist (one flop and its gating), so the
block was built again rather than patched: one ``make signoff`` in a clean
clone, started at 05:03 on the RTL of ``04cff61`` with the tile's
floorplan comment and the constraint comment of that commit, and brought to
``a729fd7`` before the top's first stage (no input of a stage changed).
No ECO script or metal patch of the earlier layout is left unused by it:
the post-route ECO, the grid-via stage and the swap stage all ran as the
flow has them, and the swap stage found nothing to do.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Result
   * - tile, to GDS
     - ``tile-final-12``
     - the figures of ``tile-final-11``: setup +166.0 ps, hold +5.5 ps,
       15,144 cells, 58.6%; router 4,961, 416, 249, 6, 1, 1, 0
   * - top synthesis
     - first start
     - 49,171 cells (50,770 in make-signoff-11); a scratch synthesis of
       ``e822e98`` on this machine (``top-synth-old``) gives 50,786, so the
       drop follows the RTL change: ABC maps the whole top differently
       (AND2 -222, NAND2 -213, XNOR2 -183, XOR2 -141 among others)
   * - clock tree
     - ``top-cts-18``
     - setup +10.6 ps, hold +4.2 ps; 2,175 hold cells
   * - global route
     - ``top-grt-18``
     - 0 overflow; setup -8.1 ps on ``scan_enable`` into the register file
       (flow only), hold -2.3 ps; the log reports 390 and 290 hold cells,
       the database gains 2,121 (names ``hold16628`` to ``hold18750``)
   * - detailed route and grid vias
     - ``top-route-13``
     - 36 min; 22,657, 4,359, 3,638, 361, 58, 38, 37, 37; all 37 on M3
       against a supply; 70 grid vias removed, 0 markers left
   * - post-route ECO
     - ``top-eco-12``
     - before repair setup -4.0 ps, hold -10.5 ps; 800 hold cells on 658
       endpoints, 814 cells and 1,544 nets; its route 2,375, 103, 87, 4, 4,
       0; after it setup +13.1 ps, hold +11.2 ps, so the swap stage made 0
       swaps
   * - final
     - ``top-final-16``
     - setup +13.1 ps (SS), hold +11.2 ps (FF); 57,950 cells, 8,045.9 um2,
       13.9% SLVT, 5,096 hold cells (2,175 + 2,121 + 800)
   * - sign-off, first start
     - ``tile-signoff-21``, ``top-signoff-22``
     - tile SIGNOFF PASS; top every group but record, which failed on cell
       area (8,045.9 against 8,254.9) and synthesized cells (49,171 against
       50,770), the figures of make-signoff-11's RTL; every project check
       passed
   * - record
     - ``top-record-2``
     - ``signoff run --record`` on ``top-final-16`` wrote runs/signoff.csv
       (commit ``1d6f120``)
   * - sign-off, second start
     - ``tile-signoff-22``, ``top-signoff-23``
     - at ``1d6f120`` in the same clone, every stage kept: SIGNOFF PASS
       ``dcg_tile`` (27 groups) and SIGNOFF PASS ``dcg`` (29 groups,
       record included); every project check passed, ``check-reset-order``
       among them (8 cases at 10 ns and 8 at 5 ns); 47 min

The hold cells were counted in each stage's database with the same name
pattern as scripts/hold_cells.tcl: 2,175 after the tree, 4,296 after global
route, 4,296 after detailed route and 5,096 at the end. The tree's and the
ECO's counts match their logs; at global route the two repairs' messages
(``RSZ-0032``) give 680 where 2,121 cells came in, 1,441 short.
make-signoff-11's logs added up to 4,123 hold cells against 5,279 in its
database (1,156 short); its stage databases are not on this machine, so
that difference was not traced to a stage, but it is of the same kind.

The ``pclk`` limit, from the crossing bounds
-------------------------------------------

After a one-edge ``presetn`` pulse at ``pclk`` edge ``r``, the register file
leaves reset at ``r + 3`` and takes its acknowledge synchronizer as it
stands, so the ``clk`` end's acknowledge of 0 must reach the first stage of
``u_regfile/u_ack_sync`` before edge ``r + 2``.
The five-period limit counted no crossing delay.
With the constraints' bounds, 2,000 ps for the synchronized ``presetn`` into
``u_reset/u_cfg_sync`` and 1,000 ps for the acknowledge into
``u_ack_sync``, and the ``clk`` end's reset at the third ``clk`` edge after
the arrival, the path takes up to six ``clk`` periods.
At a period of five, a read of ``ACC[5]`` as the first transfer after the
pulse could then see the acknowledge from before the reset, end in its first
access cycle with the read data of the last transfer before the pulse, and
leave the ``clk`` end to perform the read after the transfer had ended.
Commit ``1ff1b1f`` sets the limit at seven ``clk`` periods, which leaves one
to spare, derives it in the plan (Clocks and resets) and runs
``check-reset-order`` at 7 ns in place of 5 ns.
The logic is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``reset-order-4``
     - ``make check-reset-order`` on ``1ff1b1f``: the 8 cases at ``pclk``
       10 ns and at 7 ns, side by side; the bench at 6 ns
     - both periods pass (87 and 84 s); at 6 ns the bench stops with
       ``pclk period 6.000 ns: whole ns of at least 7 ns``

The check does not delay the acknowledge into ``u_ack_sync``, and it delays
the other two crossings by at most 900 and 600 ps, below their bounds, so it
cannot show the failure at five periods or its absence at seven: the limit
rests on the derivation above.
