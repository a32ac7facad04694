Tile sign-off run
=================

The routed tile of run ``tile-route-1`` (``TAPS = 5``) was copied into the
tile's own build folder and signed off with the project's configuration,
``signoff run signoff/dcg_tile.toml -j 8 --record``.
The first run, on a scratch copy of the same configuration, had failed two
checks:

.. code-block:: text

   FAIL  structure  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   ERROR record     error run: runs/signoff.csv has no row for dcg_tile: run once with --record, and commit it

``test_mode`` is a scan control of the plan's tile port table, but no cell of
the tile needs it, because every clock gate takes its test enable from
``scan_enable`` and no flop has an asynchronous reset to bypass.
The configuration now lists it under ``[[allow]]`` with that reason, and the
run was recorded into ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 50 windows; --seed draws others
           note: 9858 markers lie in 11 rules that stock blocks break too, and are not judged
   SIGNOFF PASS dcg_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +136.0 ps
   * - hold slack, FF
     - +6.6 ps
   * - cell area
     - 2,212.4 um2 (53.0% of the core)
   * - power on the workload
     - 7.16 mW
   * - static IR drop
     - 0.30% (limit 0.5%)
   * - synthesized cells
     - 14,772

What the run does not cover: the project's own measures (routed utilization
against 58%, skew and insertion delay across the hierarchy, the idle power
ratio, scan shift, the four-state reset run), and LVS at device level, since
ASAP7 has no LVS deck here and the check traces metal and vias to the cells'
pins.
The hold margin is thin for flat timing at the top, which reads a block's
hold 4 to 6 ps worse.

Second run, signoff 1.6d
------------------------

The same routed tile was signed off again with version 1.6d of the command
(``signoff run signoff/dcg_tile.toml -j 4``, run ``tile-signoff-2``), since
the version's notes changed the timing-view advice for partitions. The tile's
views were already written one corner a session.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 199 s
   PASS  clocks       10 of 10 items passed, 472 s
   PASS  ir           2 of 2 items passed, 902 s
   PASS  gatesim      16 of 16 items passed, 1103 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dcg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures are those of the first run (setup +136.0 ps, hold +6.6 ps, power
7.16 mW).

Third run, the core at 58%
--------------------------

The tile with its core sized from the measured growth of 4.3% (the core of
run ``tile-route-58``, 89.424 x 45.900 um) was built in this checkout by
``make tile-final`` and signed off with the record updated
(``signoff run signoff/dcg_tile.toml -j 6 --record``, run
``tile-signoff-3``, signoff 1.6d).
Its bench, mutant and gate-simulation runs used the top's RTL of commit
``10417f2``, which holds the copy of ``STEP`` in the reduction.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 120 s
   PASS  clocks       10 of 10 items passed, 378 s
   PASS  ir           2 of 2 items passed, 809 s
   PASS  drc          3 of 3 items passed, 942 s
   PASS  mutants      2 of 2 items passed, 947 s
   SIGNOFF PASS dcg_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-signoff-2``
     - ``tile-signoff-3``
   * - die
     - 4,510.5 um2
     - 4,104.6 um2
   * - core
     - 4,208.7 um2
     - 3,816.9 um2
   * - setup at SS
     - +136.0 ps
     - +152.4 ps
   * - hold at FF
     - +6.6 ps
     - +6.5 ps
   * - drop, VDD and VSS
     - 0.30% at most
     - 0.24% and 0.26%
   * - power at TT
     - 7.16 mW
     - 7.10 mW

A first attempt of this run failed bench, gate simulation and mutants only
because ``make vectors`` rewrote the vector files in the same checkout while
it ran; it was repeated with nothing else writing there.

Fourth and fifth runs, the top's assertion
------------------------------------------

The tile was rebuilt in this checkout on a new machine by ``make tile-final``
at 8 threads from commit ``195b1de`` (run ``tile-final-2``, 31 minutes), with
the same figures as ``tile-route-58``: setup +152.4 ps at SS, hold +6.5 ps at
FF, 15,177 cells, 58.4% of the core.
Its sign-off run (``tile-signoff-4``, ``-j 6``) was the first to carry the
top's regressor-valid assertion of commit ``7b8e40f``, and failed gate
simulation alone:

.. code-block:: text

   FAIL  gatesim      0 of 18 items passed, 662 s
           fail synth/test=workload: fails from seed1, seed2, seed3: %Error: dcg.sv:246: Assertion failed in dcg_tb.dut: 'assert' failed.
   SIGNOFF FAIL dcg_tile (not signed off): 26 passed; failed: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every run failed at 1000 ps, the first ``clk`` edge, from each random start
and passed from all ones: the assertion checked the tiles' valids as soon
as ``clk_rst_n`` read high, and before the reset had acted both hold
power-up values.
Commit ``3f4f8c5`` starts the assertion once ``rst_n`` has been low at two
edges in a row; ``--only gatesim,bench,design`` then passed 18 of 18 gate
runs, and the whole run on the same layout (``tile-signoff-5``, ``-j 4
--record``, 22 minutes) passed, with every recorded figure unchanged:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 701 s
   PASS  gatesim      18 of 18 items passed, 965 s
   PASS  drc          3 of 3 items passed, 1287 s
   PASS  mutants      2 of 2 items passed, 1310 s
   SIGNOFF PASS dcg_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its drop is 0.24% on VDD and 0.26% on VSS, and its power 7.10 mW at TT, as
in ``tile-signoff-3``.
