Third top pass
==============

The third pass is the one that ``make signoff`` built in a clean clone of
``6ea0548`` (run ``make-signoff-2``, record of the rebuild from a clean
checkout). Its flow differs from the second pass's (runs/top_pass2.rst) in
the tree stage, which regroups the code bank's clock leaves along its strip
and moves a register stranded on a trunk to a leaf
(``flow/top/leaf_cluster.tcl``, ``803b515``), and in the grid-via stage,
whose fix ``824b92a`` this run called for (below). The tile is the one of
``tile-final-2``, rebuilt byte for byte.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (run)
     - Time
     - Outcome
   * - synthesis and placement (``top-place-4``)
     - 31 minutes
     - ``3_place.odb`` byte for byte the one of ``top-place-3``
   * - tree (``top-cts-5``)
     - 9 minutes
     - setup +7.6 ps at SS, hold +9.2 ps at FF, 2,807 hold cells; widest
       code-bank leaf 211.2 to 42.0 um; one stranded register moved, one
       left (``u_error_bank/wrap_sign[0]``, 61.0 um from its driver)
   * - global route and repair (``top-grt-6``)
     - 34 minutes
     - no overflow; before repair +13.2 ps and -32.6 ps; 464 slew and
       capacitance buffers in 276 nets, 8,567 hold cells; after the
       incremental route setup +0.0 ps, hold +1.2 ps
   * - detailed route, 14 threads (``top-route-5``)
     - 1 h 50 min, peak 30.1 GB
     - 23,511, 4,927, 4,334, 391, 122, 56, 39, 35, 33 markers by pass; 31
       on M3 against a grid stack, 2 ``Recheck`` flags on ``net13763``
       (M3 at 176.6, 128.8 um); every net wired, so the route is kept for
       sign-off's checks to judge
   * - grid vias (``top-final-6``)
     - 1 minute
     - 52 vias removed under 27 markers; three stacks that are the last on
       their rails kept, their six M3 vias narrowed clear of the other four
       markers; none left
   * - extraction, timing by the tiles' views, GDS, picture
       (``top-final-6``)
     - 10 minutes
     - setup +8.5 ps at SS, hold +5.1 ps at FF; 65,018 cells of the top's
       own, 8,541.0 um2, 11.4% SLVT; top sinks 348.0 to 454.6 ps at SS,
       tile pins 208.7 to 233.2 ps

The grid-via stage first stopped on a Tcl error (``key "306063 186300" not
known in dictionary``): it narrowed a kept stack's vias once for each marker
on it, and here a stack had two markers, so the second found a via that the
first had already replaced. ``824b92a`` gathers every
marker on a kept stack first and narrows each via once, clear of all of
them. The stage ran again on the same routed database in a scratch folder
with the result in the table, and then in the clean clone.

Setup at global route is 10.8 ps lower than in the scratch run
``top-grt-5`` of the same flow at the same 8 threads. The tree stage is not
repeatable to the bit: its database here differs from ``top-cts-4``'s in the
orientation of five hold buffers at the die's left and right edges (an
instance-by-instance dump of both), with every figure of the stage equal,
and the global route and its repair then come out about 10 ps apart. A
difference of that size between two runs of one flow is noise for judging
an idea at global route.

.. image:: images/dcg_top_routed_pass3.png

Sign-off run
------------

``make signoff`` ran ``signoff run signoff/dcg.toml -j 8`` (signoff 1.6d) on
``top-final-6`` in the clean clone (run ``top-signoff-6``), beside the
project's checks. Its lines, shortened:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 375 s
           fail slew/func/SS: 87 pins over; worst u_clk_end/place10600/A 0.3924 ns (at most 0.32), u_reduction/place11428/A 0.3778 ns (at most 0.32)
           fail slew/func/TT: 10 pins over; worst u_clk_end/_3118_/B 0.3327 ns (at most 0.32), u_clk_end/_3231_/B 0.3327 ns (at most 0.32)
           fail slew/func/FF: 8 pins over; worst u_clk_end/_3118_/B 0.3322 ns (at most 0.32), u_clk_end/_3231_/B 0.3322 ns (at most 0.32)
           (shift mode: the same three lines)
   PASS  slack        30 of 30 items passed, 378 s
   PASS  gatesim      18 of 18 items passed, 492 s
   PASS  power        4 of 4 items passed, 585 s
   FAIL  clocks       14 of 16 items passed, 862 s
           fail slew/func/TT: 80.124 ps (at most 60), u_reset/u_pclk_sync/q$_DFF_P_/CLK; 6 of 7362 pins over
           fail slew/shift/TT: 80.124 ps (at most 60), u_reset/u_pclk_sync/q$_DFF_P_/CLK; 6 of 7362 pins over
   PASS  lvs          7 of 7 items passed, 938 s
   PASS  ir           2 of 2 items passed, 1032 s
   PASS  routing      6 of 6 items passed, 1315 s
   PASS  mutants      2 of 2 items passed, 2221 s
   PASS  drc          3 of 3 items passed, 3602 s
           note: the deck ran on 231 of the die's 1152 windows; --seed draws others
           note: 216903 markers lie in 18 rules that stock blocks break too, and are not judged
   FAIL  record       14 of 21 items passed, 0 s
           fail cell_area_um2: 8541, recorded as 7865.4 (within 157)
           fail core_area_um2: 1.1186e+05, recorded as 1.2083e+05 (within 2.42e+03)
           fail die_area_um2: 1.1331e+05, recorded as 1.2234e+05 (within 2.45e+03)
           fail excepted_endpoints: 6944, recorded as 6912 (within 0.02)
           fail setup_slack_ns: 0.008517, recorded as -0.044506 (within 0.02)
           fail synth_cells: 50770, recorded as 48857 (within 977)
           fail wire_length_um: 1.1063e+06, recorded as 1.1403e+06 (within 2.28e+04)
   figures: ... synth_cells=50770 die_area_um2=1.1331e+05 core_area_um2=1.1186e+05 cell_area_um2=8541
            wire_length_um=1.1063e+06 power_mw=147.09 period_ns=1 setup_slack_ns=0.008517 hold_slack_ns=0.005066
   SIGNOFF FAIL dcg (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The clone has no copy of the specification's limits beside it, so the lock
group had nothing to compare; the working checkout compares them.
drc ran on 231 of the die's 1152 windows; the other 921 were not checked.
The record group compares the run's figures with runs/signoff.csv, which
still held the first pass's (``top-signoff-1``); the second pass's groups
had run one by one, without it. The third pass's figures were written there
with the tool's own ``--record``, by two runs of the groups that give them
on ``top-final-6`` in the clone (``top-signoff-7``: bench, size, design,
placement, parasitics, power, slack and exceptions; ``top-signoff-8``:
routing), so that the next whole run compares against this pass.
The drop is 2.03% on VDD and 2.03% on VSS (limit 2.5%; the second pass read
2.45% and 2.02%).
The mutant check's four survivors are the ones listed in the verification
page (a clock gate's test enable stuck open, ``read_sel`` and ``req_write``
in the register file, the regressor history's clear in tile 14).

What fails, and why:

- **clocks**: the code bank's leaves, the second pass's miss, pass; six
  ``pclk`` pins are over 60 ps at TT, 80.1 ps the worst. ``pclk``'s tree
  has no leaf level: its 84 registers hang on the builder's eight level-3
  nets, whose buffers stand within 70 um of the root at y = 299 um, and on
  ``clknet_3_6__leaf_pclk`` the reset synchronizer (``u_reset/u_pclk_sync``,
  92 um from the buffer) and four request registers of the register file
  (100 um) reached 80 ps. The tree stage's step for stranded sinks passed
  these nets over, since their names hold ``leaf``. ``02a253c`` treats every
  clock net but a real leaf as a trunk and gives each group of far sinks
  without a leaf in reach a leaf buffer of its own: in a scratch run of the
  tree stage on this pass's placement (``top-cts-6``, 4 threads) 85 ``pclk``
  sinks and one ``clk`` sink got 10 buffers, and the clock pins over 60 ps
  at SS on placement parasitics went from 41 (the six above among them,
  115.6 ps the worst) to 1 (63.8 ps, ``u_hub_gate/adapt_stage[3]``); the
  stage's setup rose from +7.6 to +30.2 ps, hold stayed +9.2 ps, with 2,711
  hold cells instead of 2,807. Not yet taken further.
- **electrical**: 87 data pins over 320 ps at SS (392.4 ps the worst),
  twice the second pass's 44, on 31 nets (a scratch session on this pass's
  final database and extraction read the same 87 pins): 22 are a reduction
  entry register's ``QN`` (SDFHx1, the weakest scan flop) driving its
  functional buffer and the next register's scan input 73 to 116 um away;
  three are the register file's ``reg_mix`` inverters (INVx1), two are tile
  output pins driving the top's wire, and the rest a BUFx3 on a 167 um net,
  a BUFx5 with 35 loads in the ``clk`` end, an inverter and a NAND2. Repair
  at global route keeps a fifth in hand, and the nets still end over the
  limit: a fresh global route of the second pass's route-stage database
  read that pass's 44 pins at 207 to 333 ps already (``top-grt-7``, below),
  so the stage's later hold repair and incremental route undo part of its
  slew repair, and detailed routing adds the rest. The post-route ECO
  (``flow/top/eco.tcl``, ``8cb15c9``) repairs them on the extraction; it has
  not run to its end.

Project checks
--------------

``make signoff`` ran them on ``top-final-6`` and the tile of
``tile-final-3`` (lines from its output):

.. code-block:: text

   scan_shift: top: PASS 9 chains, 41885 flops, 47907 bits compared, in 205 s
   slvt: tile              15177    3210  21.2%    32%  met
   slvt: top's own         65018    7395  11.4%    32%  met
   slvt: flat (16 tiles)  307850   58755  19.1%    32%  met
   utilization: tile            2229.8      3816.9        58.4%     58%      +0.4
   flat_timing: mode   corner   setup WNS     setup TNS    hold WNS      hold TNS  (ps)
   flat_timing: func   SS             8.5           0.0        27.5           0.0
   flat_timing: func   TT           144.7           0.0         9.8           0.0
   flat_timing: func   FF           214.7           0.0        -4.0          -9.9
   flat_timing: shift  SS           433.0           0.0        27.5           0.0
   flat_timing: shift  TT           566.0           0.0         9.8           0.0
   flat_timing: shift  FF           644.2           0.0        -4.0          -9.9
   flat_timing: FAILED, negative slack with --require-met: func hold, shift hold
   clock: top    SS      top_clk_registers       7278    348.0    417.8    454.6    106.6
   clock: top    SS      top_pclk_registers        84    113.9    120.1    141.2     27.3
   clock: top    SS      tile_clock_pins           16    208.7    219.4    233.2     24.5
   clock: flat   SS      top_port_registers/tile_port_registers skew 64.2 ps at most, tile mean -9.7 ps from the top's
   power_report: full window: total 200.6258 mW, internal 125.0646 mW, switching 74.6078 mW, leakage 0.9534 mW
   power_report: idle window: total 5.6564 mW, internal 3.1893 mW, switching 1.0159 mW, leakage 1.4512 mW
   power_report: FIGURE idle_power_ratio_pct 2.82 (top level, limit 15%, MET)

Flat timing misses hold at FF by 4.0 ps on five paths: four from a tile's
regressor registers into the reduction's entry registers
(``g_phase[14].u_tile/u_regressor.regr_neg[7]`` to
``u_reduction/g_entry[7].entry_neg[14]`` the worst) and one from a tile's
encoder into the code bank (-0.5 ps). The top by the tiles' views reads
+5.1 ps at FF, so flat timing reads these paths about 9 ps worse, as in the
second pass (+9.8 ps by the views, +0.5 ps flat). The route stage repairs
hold with 25 ps in hand on the global route's parasitics, and its result
after the incremental route was +1.2 ps; what is left after detailed
routing no longer covers the 9 ps. The ECO stage now repairs hold with
15 ps in hand on the extraction (``flow/top/eco.tcl``), which covers the
gap that flat timing showed here; it has not run.

Trials beside the clean run
---------------------------

Both ran in scratch folders on the second pass's databases before the clean
run's detailed route began, and both were stopped when it began, so that
nothing ran beside the route.

- ``top-eco-1``: ``eco.tcl`` with ``repair_design -slew_margin 10
  -cap_margin 10`` on ``top-final-5`` and its extraction, 4 threads.
  Before repair, 44 pins over 320 ps (the second pass's sign-off count);
  repair found 84 slew violations within its margin, inserted 99 buffers in
  84 nets and resized one cell, after which 9 pins read over 320 ps, all on
  three entry registers' ``QN`` nets, read on those nets' old extraction
  (the new nets have none until routed). Setup and hold repair found
  nothing to do. Its detailed route went over the whole die again (pin
  access, track assignment, then the first pass at 10% after 6 minutes) and
  grew to 26 GB, and the watch script stopped it when free memory fell
  under 14 GB. At the top the ECO therefore costs about a detailed route.
- ``top-grt-7``: a fresh global route of ``top-grt-3``'s database with the
  route stage's layer settings, 4 threads, to read the slews that the stage
  leaves (the stored database holds no route). Setup -24.3 ps and hold
  -26.8 ps on this route, which is not the stage's own incremental route;
  38 pins over 320 ps; the 44 pins of the second pass's sign-off at 207 to
  333 ps, nine over the 256 ps that the stage's margin aims at and three
  over the limit. ``repair_design -slew_margin 20`` then found 85 slew and
  one capacitance violation and put 111 buffers in 80 nets; the session was
  stopped before its incremental route.
