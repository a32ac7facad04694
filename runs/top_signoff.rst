Top sign-off run on the routed top
==================================

The routed top of runs ``top-route-3`` and ``top-final-1`` (GDS with the
tile merged) was run through the whole sign-off with the project's
configuration, ``signoff run signoff/dcg.toml -j 8 --record`` (version 1.6d,
run ``top-signoff-1``), after the tile had signed off again under the same
version (``tile-signoff-2``). The tile counts by its views for timing and by
its own run's report for power.

The run took 79 minutes at 8 cores, most of it in drc (4,749 s) while the
project's checks ran beside it. Its last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4749 s
           note: the deck ran on 251 of the die's 1254 windows; --seed draws others
           note: 226118 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=48857 die_area_um2=1.2234e+05 core_area_um2=1.2083e+05 cell_area_um2=7865.4
            wire_length_um=1.1403e+06 power_mw=148.1 period_ns=1 setup_slack_ns=-0.044506
            hold_slack_ns=-0.004754 timed_endpoints=35688 exceptions=11 excepted_endpoints=6912
   SIGNOFF FAIL dcg (not signed off): 25 passed; failed: ir, slack, clocks, electrical;
            not applicable: frozen, antenna, rebuilt, faults, record

Groups that pass
----------------

.. code-block:: text

   PASS  lock, design, size, placement, structure, bench, grid, coverage, equiv,
         parasitics, corners, crossings, macros, rtl, gatesim, power, constrained,
         exceptions, sdc, lvs, routing, mutants, drc, levels, goals

``drc`` ran the deck on a sample of 251 of the die's 1,254 windows, as the
command draws them; the other windows were not checked in this run.
``mutants`` passes its bars; its survivors are listed in the verification
page, one of them (the regressor history's clear) a gap with no test yet.

``lvs`` traced the GDS's metal and vias to the cells' pins (ASAP7 has no LVS
deck here), with the tiles traced to their pins only. ``rtl`` is not a full
proof: 480 of 25,281 compare points, the reduction's sums, rest on 20,000
random cycles.

Groups that fail
----------------

.. code-block:: text

   FAIL  slack        27 of 30 items passed, 500 s
         fail setup/func/SS: -0.044506 ns (at least 0), u_clk_end/cfg_step[1]$_SDFFE_PN0P_/QN to
              u_reduction/increment[570]$_DFF_P_/D; 14 of 16968 endpoints miss, by 0.4098 ns in all
         fail hold/func/FF: -0.004754 ns (at least 0), g_phase[15].u_tile/code[2] to
              u_code_bank/code[62]$_SDFF_PN0_/D; 5 of 16972 endpoints miss, by 0.01367 ns in all
         fail hold/shift/FF: the same five endpoints
   FAIL  electrical   6 of 13 items passed, 492 s
         fail slew/func/SS: 112 pins over; worst u_reduction/place12092/A 0.424 ns (at most 0.32)
         fail slew/func/TT: 5 pins over; worst place10340/A 0.3737 ns (at most 0.32)
         fail slew/func/FF: 4 pins over; worst place10340/A 0.3615 ns (at most 0.32)
         (shift the same)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[8]
   FAIL  clocks       12 of 16 items passed, 1030 s
         fail port_skew/func/SS/clk: 0.058843 ns (at most 0.05), u_error_bank/port_valid$_SDFF_PN0_/CLK
              at 0.4838, mean 0.425; 17 of 1128 port registers over
         fail port_skew/func/TT/clk: 0.051778 ns (at most 0.05); 8 of 1128 port registers over
         fail slew/func/TT: 197.58 ps (at most 60), u_regfile/reg_rtz[6]$_SDFFE_PN0P_/CLK; 63 of 7354 pins over
   FAIL  ir           1 of 2 items passed, 1346 s
         fail drop/VSS: 4.3276 % (at most 2.5), 30.3 mV at clkbuf_3_4_0_clk_regs (25.434, 250.56)

What each miss comes from, from the reports and the database:

- Setup: every miss starts at the STEP register and ends at the reduction's
  increment registers (record of the top's clock tree and routing, Final
  database and GDS). Its launch branch serves the port registers and is
  balanced to the tiles' latency, 56 ps later than the hub's gated branch.
- Hold: five paths from tile outputs into the code bank and the reduction,
  -4.8 ps at most at FF through the tiles' views; flat timing reads them
  8 ps worse (below).
- Slew: 112 data pins at SS, behind placement buffers in the reduction that
  drive the increment and entry registers across the hub; the route's
  detours lengthened their nets after the last repair at global route.
- ``scan_out[8]``: the ninth chain, the 82 ``pclk`` flops, ends at
  ``u_reset/u_pclk_sync/q``, whose output the stitch joins to the port with
  no buffer between (the stitch runs after the flow buffers the ports).
- Clock-pin slew: the worst of the 63 pins is a ``pclk`` pin in
  ``u_regfile``. The ``pclk`` tree has eight leaf nets of 8 to 17 sinks,
  each driven by one BUFx16f over the leaf's whole spread, and was built
  without a limit on leaf wire. Which of the 63 pins are ``pclk`` pins was
  not listed in this pass.
- Port skew: 17 port registers on the ``clk`` branch that serves the port
  registers arrive up to 59 ps after their mean at SS (limit 50 ps).
- VSS drop: the row at y = 250.56 um lies in the channel between two rows of
  tiles, inside the halo of the tiles' power grid. Its rails have grid via
  stacks only in the vertical channels and strips (x = 3.78, 111.78, 219.78,
  316.98 and 327.78 um), so a 108 um rail segment under the west tile
  column is fed from its ends; its cells see 30.3 mV (4.33%). VDD's worst is
  2.41%, under the 2.5% limit, for the same reason.

None of these can be mended on the routed database without another detailed
route of the whole top, which costs about as long as the route itself (3 h
19 min). They go to the next top pass: a register for the STEP decode next
to the increment registers or the STEP register on the hub's branch, repair
after extraction, a buffer on ``scan_out[8]`` after the stitch, a leaf-wire limit for
``pclk``, and grid stacks in the halo rows.

Project checks on the final databases
-------------------------------------

Each ran by its make target on the final tile and top (``build/top/6_final``
of run ``top-final-1``), beside the sign-off run:

.. code-block:: text

   scan_shift: top: PASS 9 chains, 41877 flops, 47898 bits compared, in 305 s
   slvt: tile              15123    3198  21.1%    32%  met
   slvt: top's own         56195    8648  15.4%    32%  met
   slvt: flat (16 tiles)  298163   59816  20.1%    32%  met
   utilization: tile            2229.9      4208.7        53.0%     58%      -5.0
   flat_timing: func setup at SS, WNS -45.0 ps, MISSED
   flat_timing: func hold at FF, WNS -13.0 ps, MISSED
   flat_timing: shift setup at SS, WNS 431.6 ps, met
   flat_timing: shift hold at FF, WNS -13.0 ps, MISSED
   power_report: FIGURE idle_power_ratio_pct 2.96 (top level, limit 15%, MET)

Flat timing (both netlists, each tile copy with its own parasitics) reads
the same setup paths as sign-off (-45.0 against -44.5 ps) and the same hold
paths 8 ps worse than the tiles' views do (-13.0 against -4.8 ps at FF, and
-1.7 ps at TT, which the views read as met). The clock report across the
hierarchy puts the top's port registers and the tiles' port registers
within 89.5 ps of each other at SS, with the tiles' mean 7.5 ps ahead of the
top's; the top's own ``clk`` registers spread over 100.2 ps (387.5 to
487.7 ps), which is where the port-skew misses come from.
