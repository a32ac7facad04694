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

## Release 1.0

Release 1.0 is tagged `v1.0` on the commit that carries this README. Its
figures come from one `make signoff` of a clean clone of commit e3faeb6, run
`make-signoff-6` (runs/top_pass6.rst): the design is signed off.
`signoff` gives `SIGNOFF PASS dcg_tile` (tile-signoff-13, 27 groups) and
`SIGNOFF PASS dcg` (top-signoff-14, 29 groups, record included), and every
project check passes: flat timing across the hierarchy in both modes at every
corner, scan shift, the four-state reset, SLVT share, utilization, outline
and channels, and the idle power ratio. signoff/pending is empty, and both levels also pass under the release bars
(`signoff run --release` on the same databases: tile-signoff-14,
top-signoff-15, `SIGNOFF PASS`). The pass
took 3 h 30 min on 15 cores, the top's detailed route 49 min and its
post-route ECO 62 min. The commits between
e3faeb6 and the release change only the hand-off scripts (flow/handoff,
scripts/handoff_*) and the records; the RTL, constraints, flow and sign-off
configuration that `make signoff` reads are those of e3faeb6, but for
signoff/pending, whose two rows this pass settled. The outline and channel
check (`check-top-floorplan`), which `make signoff` does not run, passed on
the pass's final database: die 316.008 x 358.560 um, aspect 0.88, channels
and strips 11.844 to 11.952 um, every scan flop on a chain.

After the release: the main branch builds a second clock plan for the top
(flow/top/cts.tcl, switch `dcg_hub_feed` in flow/top/dcg.flow.sdc, now 1),
so that `make signoff` on main does not rebuild the release's tree and does
not sign off yet. The hub's clock gate is fed from the clock branch above
its leaf, so that the hub is clocked ahead of the tiles that launch into it;
three delay buffers come out of the register tree's trunk and the code
bank's gate is fed from its leaf, so that the port registers move with the
hub; the tiles' resets get a branch of their own. One `make signoff` of a
clean clone with it (make-signoff-8, runs/top_hub_pass.rst; restarted
twice in the same clone after fixes to the hub's feed and to the ECO's port
slews, stages with unchanged inputs kept by content hash) gave 5,214 hold
cells against the release's 9,503 (656 on the entry registers against
4,623), setup +18.4 ps at SS flat and by the views (release +9.1), hold
+5.5 ps at FF flat, and every project check passed; sign-off passed the
tile and failed the top on clocks (19 read-back registers, 58.3 ps before
the mean at SS against 50), routing and lvs (two shorts left by the ECO's
route) and record (cell area 3.4% under the release's recorded figure).
The fixes for those (a later clock branch of their own for the read-back
registers, a new ECO route session for the nets under markers, which in a
scratch run on make-signoff-8's repaired database routed to no marker,
top-eco-7) are on main and have not passed sign-off yet: a second pass with them (make-signoff-9)
was killed for memory in the detailed router's ninth pass (44.9 GB, alone
on the machine), which the route stage no longer runs. The release below
stays the signed-off one, and none of the table's figures come from the
new plan.

The views for chip integration come from the release pass's databases: `make
handoff` (run handoff-6, runs/handoff.rst) wrote GDS, LEF, Liberty late and
early views at SS, TT and FF, both gate netlists, SPEF and the SDC of both
modes for each level, with a manifest (build/handoff/manifest.csv).
Both of its checks pass: each LEF's
1,221 (top) and 363 (tile) pins match their database in name, layer, side
and position, and each level's Liberty pair reads no port better than its
routed netlist with extraction, in both modes at SS and FF (308 port groups
at the top; every output group's hold within +0.0 ps of the design); the
checks catch all 11 bad inputs of `make handoff-faults`. The views are
built, not committed. doc/integration.rst is the guide for the
engineer who places the four copies, and its section Idle power is the idle
power note.

DRC: sign-off's drc draws a sample of the top's windows. Seven more draws on
the release database (`signoff run signoff/dcg.toml --only drc --seed N`,
seeds 1 to 7, runs top-drc-seed1 to -seed7) each ran the deck on 231 of
the 1,152 windows and passed with no marker judged. The eight draws together
covered 653 distinct windows (56.7% of the die); runs/drc_windows.csv lists
each run's windows by position (scripts/drc_windows.py).

Open items:

- DRC is drawn on a sample of windows: the top's sign-off run drew 231 of
  its 1,152 and the tile's 36 of 45; with the seven further seeds above,
  653 of the top's 1,152 windows have been checked and 499 have not. Markers in the 18 rules that the sign-off tool sets aside
  for stock blocks are not judged.
- ASAP7 has no device-level LVS deck on this machine: LVS traces the metal
  and vias to the cells' pins.
- The aim of removing most of the top's hold delay cells at their cause is
  not met in the release: 9,503 of its 63,963 cells (runs/top_pass6.rst,
  section Hold cells), half of them on the tiles' paths into the reduction's
  entry registers, which the hub clocked after the tiles launched. The
  second clock plan above takes them to 5,214 in a clean pass
  (make-signoff-8), which fails sign-off on the top; a pass that signs off
  with it is still to be made.
- Setup at SS is met by +9.1 ps in the release; the last paths are entry
  registers three wire buffers from their adder (runs/top_pass5.rst,
  section Setup margin). make-signoff-8 met it by +18.4 ps.
- The views' inputs read 3 to 19 ps pessimistic against flat timing (the
  derates' share is added to each check), and the 36 port checks bounded by
  `set_max_delay` are left to the netlist (dcg.notes).

The RTL is frozen at commit 25ec1fe. A later RTL change needs a reason from a
report, a review or a failing test. Three have been made since, each with its
reason in doc/plan.rst (its opening section): 10417f2 registers a copy of STEP on the hub's
gated clock (the setup miss of top-signoff-1), 7b8e40f asserts that the tiles'
regressor-valid flags agree (a mutant that no output shows), and 3f4f8c5
starts that assertion only after the reset has acted (the tile's gate
simulation in tile-signoff-4). Synthesis removes the assertion, so the top's
netlist is the one of 10417f2.

![Routed tile, 89.4 x 45.9 um, run tile-final-7](runs/images/dcg_tile_routed_final7.png)

![Routed top, 316.0 x 358.6 um, run top-final-10](runs/images/dcg_top_routed_pass6.png)

## Targets and results

Every figure is of the release pass, `make-signoff-6`, and names its run;
runs/runs.csv holds every run and runs/*.rst the records. The earlier passes
are in runs/top_signoff.rst (the first) and runs/top_pass2.rst to
runs/top_pass5.rst.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 samples a cycle | 16.000 | bench `workload` (signoff `bench`) |
| Latency, sample to code | at most 13 cycles | 8 | bench `workload` |
| Compute clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps | routed and extracted: setup +166.0 ps at SS, hold +5.5 ps at FF, skew 27.4 ps at SS | tile-final-7, tile-signoff-13 |
| Compute clock, top | 1.0 GHz at SS, 5% OCV, 30 ps | routed and extracted: setup +9.1 ps at SS by the tiles' views and +9.1 ps flat across the hierarchy; sign-off's slack passes in both modes at every corner | top-final-10, top-signoff-14, metrics-flat-timing |
| Hold at SS, TT and FF, 8 ps | no negative slack | tile +5.5 ps at FF; top +11.5 ps at FF by the views, flat +5.5 ps at FF and +14.4 ps at TT in both modes | tile-final-7, top-final-10, metrics-flat-timing |
| Tile size | about 15,000 cells at `TAPS = 5` (ceiling 30,000) | 14,831 cells at synthesis, 15,144 routed | tile-synth-taps5, tile-final-7 |
| Top's own size | about 45,000 cells (ceiling 90,000) | 44,457 cells at synthesis without buffers and ties (50,770 with them); 63,963 routed, of which 9,503 are hold delay cells; the whole block 306,267 cells (plan, section Size) | top-synth-taps5, top-final-10, metrics-slvt |
| Tile utilization and outline | 58% routed, at most 4,180 um2 | 58.6% routed, 89.4 x 45.9 um (4,104.6 um2) | tile-final-7, metrics-utilization |
| Top outline | at most 115,000 um2, roughly square, channels at most 12 um | 316.0 x 358.6 um (113,308 um2, aspect 0.88), channels and strips 11.84 to 11.95 um | check-top-floorplan, top-final-10 |
| Routing layers | tile M1 to M5, top M2 to M7, M8 and M9 power | held by the flow; sign-off's routing passes | check-tile-floorplan, check-top-floorplan, top-signoff-14 |
| Global-route overflow and route markers | none | top: 0 overflow; 26 markers after detailed routing, all on M3 against grid stacks, 0 after the grid-via stage; the ECO's route ended with 0; sign-off's lvs, routing and drc pass (drc on the 231 of 1,152 windows that it drew; two more seeds in the release section) | top-grt-12, top-route-8, top-eco-3, top-signoff-14 |
| SLVT share | at most 32% of cells | tile 21.2%, top's own 12.5%, flat 19.4% | metrics-slvt |
| Static IR drop | 0.5% tile, 2.5% top | top VDD 2.14%, VSS 2.35%; tile VDD 0.40%, VSS 0.34% | top-signoff-14, tile-signoff-13 |
| Idle power | at most 15% of full load | 2.80% (201.53 mW full, 5.64 mW idle, TT, final netlists and extraction) | metrics-idle-power |
| Bench, coverage, mutants, gate simulation | sign-off's bars | pass at both levels, gate simulation on both final netlists | tile-signoff-13, top-signoff-14 |
| Scan shift | every chain shifts every bit | tile 2 chains of 1,079 flops; top 9 chains, 41,885 flops, the longest 5,226; pass on both routed netlists | check-scan-shift |
| Reset, four-state | no control output unknown after reset | pass (`code_valid`, `code`, `pready`, `pslverr`, `scan_out`) | check-reset-x, also in CI |
| Coverage | at least 90% of lines and branches | 100% of lines and branches at both levels | signoff `coverage` |

The project checks (metrics-*, check-*) are those that `make signoff` ran in
make-signoff-6, on the final databases of tile-final-7 and top-final-10.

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
| `make handoff` | the views of both levels from the final databases into build/handoff, their manifest, and the pin and model checks |
| `make handoff-faults`, `handoff-faults-tile` | the hand-off checks on bad inputs, which must fail |
| `make check-top-floorplan` (`CHECK_TOP_DB=build/top/6_final.odb`) | outline, channels, layers and scan chains of the top |
| `make check-scan-shift-faults`, `check-reset-x-faults`, `metrics-faults`, `metrics-idle-power-faults` | each project check on bad inputs, which must fail |

Create `build/` as a link to a folder of your own before a long run, for
example `ln -s /var/cache/dcg-build build`.

## Documents

- doc/plan.rst: the plan, with the units, pipelines, partitions, clocking and
  floorplan, and the derivation of the main sizes.
- doc/interface.rst: the ports, the register map and every rule to the cycle.
- doc/verification.rst: the model, the testbench and its runs.
- doc/design_review.rst: the review findings and what covers each.
- doc/integration.rst: for chip integration: outline, pins, clocks, resets,
  port budgets, power, the idle power note, scan and the views.
- runs/: the run table (runs/runs.csv) and a record of each run that decided
  something. runs/top_pass6.rst is the release pass, runs/handoff.rst the
  hand-off views' runs.
