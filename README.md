# Narcissus-DCG

Narcissus-DCG is the switch-code generator of a 16 GS/s segmented DAC in a
direct-RF transmitter. Every 1 GHz cycle it takes 16 polyphase samples from the
interpolator, corrects each one for the skew of the segments that its
neighbors switch (a 5-tap fractional-delay correction whose coefficients a
sign-sign LMS loop learns from the calibration comparator), rounds and
saturates it, and drives 15 unary and 11 binary cells as complementary switch
pairs in the DAC's segment order. It is hardened on ASAP7 as a top level,
`dcg`, that holds 16 copies of one hardened tile, `dcg_tile`, one for each
phase.

**The design is not signed off by one `make signoff` yet.** `make signoff`
ran end to end from a clean clone of 96ad32b on a new machine, every stage
rebuilt from the committed files (make-signoff-5, about 2 h 30 min,
runs/top_pass5.rst). Its fifth top pass (top-final-8) met setup at every
corner (+8.6 ps at SS) and missed hold at FF by 20.1 ps on nine scan hops,
and one buffer input reached 324 ps; its sign-off run (top-signoff-10)
passed 25 groups, lvs and routing among them. The post-route ECO stage,
then still off in `make signoff`, ran on that route as a scratch stage
(top-eco-2): 989 hold cells and 7 slew buffers, and a detailed route that
went over the whole die twice (1 h 47 min). On its result (top-final-9)
the top's sign-off run passes 28 groups, among them slack at every mode
and corner (setup +9.4 ps at SS, hold +11.5 ps at FF), electrical, clocks,
lvs, routing, drc on the 231 windows that it drew, ir, power, gate
simulation, mutants and levels, and failed only record, on power
(top-signoff-11); the tool's `--record` then wrote the new power
(top-signoff-12), and the whole run on the same databases gives
`SIGNOFF PASS dcg` (top-signoff-13). Flat timing across the hierarchy is met on it in both
modes at every corner (hold +5.5 ps at FF). The tile passes all 27 groups
(tile-signoff-12). The ECO's own router report keeps one M3 short against
VDD that sign-off's routing and LVS do not see. `TOP_ECO` is now on by
default, so the next `make signoff` from a clean checkout runs this flow
whole; until it gives SIGNOFF PASS, signoff/pending keeps the top open.

`make handoff` (mk/handoff.mk) builds the hand-off views. On the tile its
model check passes every port group in both modes at SS and FF (handoff-3:
outputs' hold within 1.0 ps of flat timing) and its six bad inputs are all
caught; it has not yet run on the top. No release is tagged, since no pass
is signed off.

The RTL is frozen at commit 25ec1fe. A later RTL change needs a reason from a
report, a review or a failing test. Three have been made since, each with its
reason in doc/plan.rst (its opening section): 10417f2 registers a copy of STEP on the hub's
gated clock (the setup miss of top-signoff-1), 7b8e40f asserts that the tiles'
regressor-valid flags agree (a mutant that no output shows), and 3f4f8c5
starts that assertion only after the reset has acted (the tile's gate
simulation in tile-signoff-4). Synthesis removes the assertion, so the top's
netlist is the one of 10417f2.

![Routed tile, 89.4 x 45.9 um, run tile-final-2](runs/images/dcg_tile_routed.png)

![Routed top, fifth pass after the post-route ECO, 316.0 x 358.6 um, run top-final-9](runs/images/dcg_top_routed_pass5_eco.png)

## Targets and results

Every figure names the run that made it; runs/runs.csv holds every run and
runs/*.rst the records. Only the tile is signed off. Its figures come from
tile-final-2 and tile-signoff-5 (commit 3f4f8c5's RTL, `TAPS = 5`), which
make-signoff-2 rebuilt and signed off again (tile-final-3, tile-signoff-7
and -8). The top's figures come from its third pass (top-place-4 to
top-final-6, sign-off run top-signoff-6 and the project checks of
make-signoff-2), built by `make signoff` in a clean clone of 6ea0548 (the
RTL of 3f4f8c5) with the grid-via stage of 824b92a; the second pass's
figures are in runs/top_pass2.rst and the first's (top-final-1,
top-signoff-1) in runs/top_signoff.rst. The third pass's databases were
lost with its machine, and so were the fourth's (make-signoff-4,
top-final-7, top-signoff-9, runs/top_pass4.rst). The fifth pass
(make-signoff-5, top-final-8, top-signoff-10, runs/top_pass5.rst) is the
latest, and its figures lead the rows that it changed.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 samples a cycle | 16.000 | bench `workload` (signoff `bench`) |
| Latency, sample to code | at most 13 cycles | 8 | bench `workload` |
| Compute clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps | routed and extracted: setup +152.4 ps at SS, hold +6.5 ps at FF, skew 24.0 ps at SS | tile-final-2, tile-signoff-5 (SIGNOFF PASS) |
| Compute clock, top | 1.0 GHz at SS, 5% OCV, 30 ps | fifth pass with the ECO, routed and extracted: setup +9.4 ps at SS by the tiles' views and flat, sign-off's slack passes at every mode and corner (top-final-9, top-signoff-11); without the ECO +8.6 ps. Third pass: setup +8.5 ps at SS by the tiles' views (sign-off's slack passes at every mode and corner); flat across the hierarchy +8.5 ps. Second pass +13.4 ps, first -44.5 ps  Fourth pass: setup -98.9 ps at SS (reset synchronizer through five hold cells; fix 70cdecb, +31.0 ps at global route in top-grt-10), flat -99.4 ps | top-final-9, top-signoff-11, top-final-8, top-signoff-10, make-signoff-5; top-final-6, top-signoff-6, metrics-flat-timing in make-signoff-2; top-final-5, top-final-1; top-final-7, top-signoff-9, make-signoff-4, top-grt-10 |
| Hold at SS and FF, 8 ps | no negative slack | fifth pass with the ECO: tile +5.5 ps at FF; top +11.5 ps at FF by the views, +5.5 ps flat (top-final-9); without the ECO -20.1 ps on nine scan hops (top-final-8). Third pass: tile +6.5 ps at FF; top +5.1 ps at FF by the tiles' views, -4.0 ps flat on five tile-to-hub paths (missed; the second pass read +9.8 and +0.5 ps). Fourth pass: tile +5.5 ps at FF; top +0.6 ps by the views, -6.7 ps flat (missed) | tile-final-6, top-signoff-11, metrics-flat-timing on top-final-9, top-signoff-10, make-signoff-5; tile-signoff-5, top-signoff-6, metrics-flat-timing in make-signoff-2; tile-final-5, top-final-7, make-signoff-4 |
| Tile size | about 15,000 cells at `TAPS = 5` (ceiling 30,000) | 14,831 cells at synthesis, 15,177 routed | tile-synth-taps5, tile-final-2 |
| Top's own size | about 45,000 cells (ceiling 90,000) | 44,457 cells at synthesis without buffers and ties (50,770 with them), 65,018 in the third pass's final top with 8,567 hold delay cells; the whole block 307,850 placed cells (plan, section Size)  Fourth pass: 61,859 with 7,308 hold cells. Fifth pass: 62,984 with 8,180 hold cells, 63,980 after the ECO's 989 | top-synth-taps5, top-final-6, top-final-7, top-final-8, top-final-9 |
| Tile utilization and outline | 58% routed, at most 4,180 um2 | 58.4% routed (core sized from the measured 4.3% growth), 89.4 x 45.9 um (4,104.6 um2) | tile-route-58, tile-final-2 |
| Top outline | at most 115,000 um2, roughly square, channels at most 12 um | 316.0 x 358.6 um (113,308 um2, aspect 0.88), channels and strips 11.84 to 11.95 um | check-top-floorplan on top-place-3 |
| Routing layers | tile M1 to M5, top M2 to M7, M8 and M9 power | held by the flow and checked | check-tile-floorplan, check-top-floorplan |
| Global-route overflow and route markers | none | fifth pass: top 0 overflow, 24 router markers, all on M3 against grid stacks, 0 left after the grid-via stage; sign-off's lvs, routing and drc (231 windows) pass. Third pass: tile 0 and 0; top 0 overflow, 33 router markers after nine passes (31 on M3 against grid stacks, whose vias the grid-via stage removes or narrows, and 2 `Recheck` flags), third pass; sign-off's routing check passes, and drc on the 231 of 1152 windows that it drew | top-grt-11, top-route-7, top-final-8, top-signoff-10; tile-final-2, top-grt-6, top-route-5, top-final-6, top-signoff-6 |
| SLVT share | at most 32% of cells | tile 21.2%; top's own 11.4%; flat 19.1%, on the final databases  Fourth pass: top 12.8%, flat 19.5%. Fifth pass: top 12.6%, flat 19.5% | metrics-slvt in make-signoff-2, -4 and -5 |
| Static IR drop | 0.5% tile, 2.5% top | fifth pass: top VDD 2.20%, VSS 2.35%. Earlier: tile 0.24% VDD, 0.26% VSS; top VDD 2.03%, VSS 2.03% in the third pass (the second read 2.45% and 2.02%, the first VSS 4.33% in a channel row under the tiles' grid halo) | top-signoff-10; tile-signoff-5, top-signoff-6 |
| Idle power | at most 15% of full load | top 2.82% (200.63 mW full, 5.66 mW idle at TT, final netlist and extraction); tile alone 1.93%  Fourth pass 2.81% (201.30 mW, 5.65 mW). Fifth pass 2.80% (201.28 mW, 5.64 mW) | metrics-idle-power in make-signoff-2, -4 and -5, tile-route-1 |
| Bench, coverage, mutants, gate simulation | sign-off's bars | pass at both levels, gate simulation on both final netlists | `make ci`, tile-signoff-8, top-signoff-6 |
| Scan shift | every chain shifts every bit | tile 2 chains of 1,079 flops; top 9 chains, 41,885 flops; pass on both routed netlists | check-scan-shift in make-signoff-2, -4 and -5 |
| Reset, four-state | no control output unknown after reset | pass (`code_valid`, `code`, `pready`, `pslverr`, `scan_out`) | check-reset-x, in CI |
| Coverage | at least 90% of lines and branches | 100% of lines and branches at both levels | `make ci` (signoff `coverage`) |

## Using the repository

You need the tools installed on this machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy. Sign-off is the installed
`signoff` command (`signoff help`), configured in `signoff/`; the project
needs it and writes none of its checks.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: lint, the model's vectors, sign-off's lock, design, bench and mutants at both levels, the tile through placement with its floorplan and scan check, and the early sign-off of both levels |
| `make bench` | the testbench on the RTL, every run |
| `make tile-place`, `make tile-abstract` | the tile through placement, and its LEF and Liberty views |
| `make tile-final` | the tile's clock tree, routing, GDS and views from the routed database |
| `signoff run signoff/dcg_tile.toml` | the tile's whole sign-off run, on the routed tile |
| `make top-place`, `make top-final` | the top through placement on the tile's views, and on to its clock tree, routing, post-route ECO (left out with `TOP_ECO=0`), extraction and GDS |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every project check below |
| `make check-scan-shift`, `make check-reset-x` | scan shift through every chain of both routed netlists; the four-state reset run |
| `make metrics-flat-timing`, `metrics-clock`, `metrics-slvt`, `metrics-utilization`, `metrics-idle-power` | flat timing, clock arrival across the hierarchy, SLVT share, utilization and the idle power ratio, on the final databases |
| `make check-scan-shift-faults`, `check-reset-x-faults`, `metrics-faults`, `metrics-idle-power-faults` | each project check on bad inputs, which must fail |

Create `build/` as a link to a folder of your own before a long run, for
example `ln -s /var/cache/dcg-build build`.

## Documents

- doc/plan.rst: the plan, with the units, pipelines, partitions, clocking and
  floorplan, and the derivation of the main sizes.
- doc/interface.rst: the ports, the register map and every rule to the cycle.
- doc/verification.rst: the model, the testbench and its runs.
- doc/design_review.rst: the review findings and what covers each.
- runs/: the run table (runs/runs.csv) and a record of each run that decided
  something.
