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

## Status

The main branch is signed off at both levels with the clk end of the APB
handshake repaired (commit 04cff61: after a one-edge `presetn` pulse that
followed an accumulator write, the clk end could repeat that write; it now
stays in reset until its synchronized request toggle shows the register
file's reset value, runs/reset_order.rst). One `make signoff` of a clean
clone, run `make-signoff-12`, rebuilt both levels from the sources on this
RTL. Its first start gave `SIGNOFF PASS dcg_tile` (tile-signoff-21) and
passed every group of the top but record, whose figures were still those of
make-signoff-11's RTL: ABC maps the top 1,599 cells smaller at synthesis
after the change (49,171 against 50,770), and the routed top is 2.5%
smaller in cell area. `signoff run --record` on the final database
(top-record-2) wrote the new figures into runs/signoff.csv, and the second
start of `make signoff` in the same clone at commit 1d6f120, with every
stage kept by content hash, gave `SIGNOFF PASS dcg_tile` (tile-signoff-22,
27 groups) and `SIGNOFF PASS dcg` (top-signoff-23, 29 groups, record
included), and every project check passed. The table below is of that
pass.

The routed top closes with more margin than make-signoff-11: setup +13.1 ps
at SS and hold +11.2 ps at FF by the tiles' views (+6.6 and +3.8 before),
with no threshold-voltage swap needed after the ECO. Hold delay cells are
5,096 of the top's 57,950 cells (release 1.0: 9,503 of 63,963).

The first start took 3 h 21 min on 15 cores (the top's detailed
route 36 min, its ECO with the ECO's route 61 min), the `--record` run
6 min.

The head of main, with the `pclk` limit of seven `clk` periods (commit
1ff1b1f) and with the comment above `req_clear` changed, which is an input
of the top's synthesis, was rebuilt by one `make signoff` of a clean clone
at 2d84680 (make-signoff-13, runs/make_signoff.rst, 3 h 45 min beside other
runs): `SIGNOFF PASS dcg_tile` (tile-signoff-24) and `SIGNOFF PASS dcg`
(top-signoff-25, 29 groups, record included), and every project check
passed. Its synthesized netlist and placement are byte-identical to
make-signoff-12's; from the tree stage on, where one instance was mirrored
differently, the two differ slightly: setup +13.2 ps at SS and hold +11.6 ps
at FF by the views, flat +13.2 and +5.5 ps, 57,931 cells of which 5,076 hold
cells, IR drop VDD 2.25% and VSS 2.01% (top-final-17, top-signoff-25). The
table below stays of make-signoff-12, release 1.1.

## Release 1.1

Release 1.1 is tagged `v1.1`. It is make-signoff-12, the pass that the
Status section and the table below describe: signed off at both levels and
under the release bars on the same databases (`signoff run --release`:
tile-signoff-23 and top-signoff-24, `SIGNOFF PASS`), with its views built
by `make handoff` (handoff-8), whose checks passed and caught 11 of 11 bad
inputs (handoff-faults-8). Against release 1.0 it has the repaired reset
order of the APB handshake (04cff61, a change of function: release 1.0 can
repeat an accumulator write after a one-edge `presetn` pulse) and the second
clock plan of the top. Its DRC was judged on sign-off's own draw of windows
only (see DRC below). doc/integration.rst is its guide.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its figures come from one `make signoff` of
a clean clone of commit e3faeb6, run `make-signoff-6` (runs/top_pass6.rst),
signed off at both levels and under the release bars (`signoff run
--release`: tile-signoff-14, top-signoff-15). Its views for chip
integration (`make handoff`, run handoff-6, runs/handoff.rst) are GDS, LEF,
Liberty late and early views at SS, TT and FF, both gate netlists, SPEF
and the SDC of both modes for each level, with a manifest; both of its
checks passed (each LEF's pins against its database, and each Liberty pair
reading no port better than the routed netlist with extraction, in both
modes at SS and FF) and caught all 11 bad inputs of `make handoff-faults`.
doc/integration.rst is the guide for the engineer who places the four
copies, and its section Idle power is the idle power note.

`make handoff` on make-signoff-12's databases (run handoff-8,
runs/handoff.rst, 1,235 s at 4 threads) built every view of both levels,
each corner's timing view in a session of its own, and both checks passed
(363 and 1,221 pins; no port read better than the design). `make
handoff-faults` on these views caught 11 of 11 bad inputs.
doc/integration.rst gives the figures of this pass, release 1.1.

DRC: sign-off's drc draws a sample of the top's windows. On the release 1.0
database seven more draws (`--seed` 1 to 7, runs top-drc-seed1 to -seed7)
passed, and the eight draws together covered 653 of the 1,152 windows
(runs/drc_windows.csv). On make-signoff-12's database, release 1.1, seven
more draws (`--seed` 1 to 7, runs top-drc16-seed1 to -seed7) passed, and
with sign-off's own draw (top-signoff-23) they covered 673 of the 1,152
windows (runs/drc_windows_top_final16.csv, written by
scripts/drc_windows.py). No draw other than sign-off's own ran on
make-signoff-13's database.

Open items:

- DRC is drawn on a sample of windows (231 of the top's 1,152 and 36 of the
  tile's 45 in each sign-off run). Markers in the rules that the sign-off
  tool sets aside for stock blocks are not judged.
- ASAP7 has no device-level LVS deck on this machine: LVS traces the metal
  and vias to the cells' pins.
- The flow is not repeatable to the cell: on the same inputs
  make-signoff-10 added 815 cells at the ECO and make-signoff-11 811, on two
  machines. On one machine at the same thread counts, make-signoff-13
  mirrored one instance more than make-signoff-12 in the tree stage's
  detailed placement, from a byte-identical placement, and its ECO then added
  795 cells against 814 (runs/make_signoff.rst).
- At global route the flow times `scan_enable` into the register file at
  -8.1 ps (top-grt-18; the flow leaves the scan controls free so that shift
  paths get hold repair); sign-off's shift mode meets every path by
  +463.5 ps at SS.
- The top's views read some ports up to 16.9 ps pessimistic against the
  routed netlist with extraction, none optimistic (handoff-8), and the 36
  port checks bounded by `set_max_delay` are left to the netlist
  (dcg.notes).
- The reset-order check models the two crossings into `clk` as delays in
  steps at one phase of the clocks, not as metastability, delays neither up
  to its bound in the constraints and leaves the acknowledge into `pclk`
  undelayed, so the `pclk` limit of seven `clk` periods rests on its
  derivation from those bounds (doc/plan.rst, Clocks and resets); sign-off's
  bench cannot reach inside the design to show what `req_clear` does, so
  its mutant check keeps survivor 92 (the clk end's `access` set in reset),
  which only check-reset-order catches (doc/verification.rst, Mutants and
  Known gaps).
- Hold repair's log messages undercount the cells that it inserts at global
  route (390 and 290 reported against 2,121 in the database in
  top-grt-18; runs/reset_order.rst), so hold cell counts are taken from
  the database (scripts/hold_cells.tcl).

The RTL is frozen at commit 25ec1fe. A later RTL change needs a reason from a
report, a review or a failing test. Four have been made since, each with its
reason in doc/plan.rst (its opening section): 10417f2 registers a copy of STEP on the hub's
gated clock (the setup miss of top-signoff-1), 7b8e40f asserts that the tiles'
regressor-valid flags agree (a mutant that no output shows), 3f4f8c5
starts that assertion only after the reset has acted (the tile's gate
simulation in tile-signoff-4), and 04cff61 holds the clk end of the APB
handshake in reset until its synchronized request toggle shows the register
file's reset value (a one-edge `presetn` pulse after an accumulator write
repeated that write; runs/reset_order.rst). Synthesis removes the assertion,
so the top's netlist is the one of 04cff61.

![Routed tile, 89.4 x 45.9 um, run tile-final-7 (tile-final-12 has the same figures)](runs/images/dcg_tile_routed_final7.png)

![Routed top, 316.0 x 358.6 um, run top-final-16](runs/images/dcg_top_routed_pass12.png)

## Targets and results

Every figure is of `make-signoff-12` and names its run; runs/runs.csv holds
every run and runs/*.rst the records. Release 1.0's figures are in
runs/top_pass6.rst.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 16 samples a cycle | 16.000 | bench `workload` (signoff `bench`) |
| Latency, sample to code | at most 13 cycles | 8 | bench `workload` |
| Compute clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps | routed and extracted: setup +166.0 ps at SS, hold +5.5 ps at FF, skew 27.4 ps at SS | tile-final-12, tile-signoff-22 |
| Compute clock, top | 1.0 GHz at SS, 5% OCV, 30 ps | routed and extracted: setup +13.1 ps at SS by the tiles' views and flat across the hierarchy; sign-off's slack passes in both modes at every corner | top-final-16, top-signoff-23, metrics-flat-timing |
| Hold at SS, TT and FF, 8 ps | no negative slack | tile +5.5 ps at FF; top +11.2 ps at FF by the views, flat +5.5 ps at FF (inside a tile) and +14.4 ps at TT in both modes | tile-final-12, top-final-16, top-signoff-23, metrics-flat-timing |
| Tile size | about 15,000 cells at `TAPS = 5` (ceiling 30,000) | 14,831 cells at synthesis, 15,144 routed | tile-synth-taps5, tile-final-12 |
| Top's own size | about 45,000 cells (ceiling 90,000) | 44,714 cells at synthesis without buffers and ties (49,171 with them); 57,950 routed, of which 5,096 are hold delay cells; the whole block 300,254 cells (plan, section Size) | top-signoff-23, top-final-16, metrics-slvt |
| Tile utilization and outline | 58% routed, at most 4,180 um2 | 58.6% routed, 89.4 x 45.9 um (4,104.6 um2) | tile-final-12, metrics-utilization |
| Top outline | at most 115,000 um2, roughly square, channels at most 12 um | 316.0 x 358.6 um (113,308 um2, aspect 0.88), channels and strips 11.84 to 11.95 um | check-top-floorplan on top-final-16 |
| Routing layers | tile M1 to M5, top M2 to M7, M8 and M9 power | held by the flow; sign-off's routing passes | check-tile-floorplan, check-top-floorplan, top-signoff-23 |
| Global-route overflow and route markers | none | top: 0 overflow; 37 markers after detailed routing, all on M3 against grid stacks, 0 after the grid-via stage; the ECO's route ended with 0; sign-off's lvs, routing and drc pass (drc on the 231 of 1,152 windows that it drew) | top-grt-18, top-route-13, top-eco-12, top-signoff-23 |
| SLVT share | at most 32% of cells | tile 21.2%, top's own 13.9%, flat 19.8% | metrics-slvt |
| Static IR drop | 0.5% tile, 2.5% top | top VDD 2.12%, VSS 2.01%; tile VDD 0.40%, VSS 0.34% | top-signoff-23, tile-signoff-22 |
| Idle power | at most 15% of full load | 2.94% (200.02 mW full, 5.88 mW idle, TT, final netlists and extraction) | metrics-idle-power |
| Bench, coverage, mutants, gate simulation | sign-off's bars | pass at both levels, gate simulation on both final netlists | tile-signoff-22, top-signoff-23 |
| Scan shift | every chain shifts every bit | tile 2 chains of 1,079 flops; top 9 chains, 41,886 flops, the longest 5,226; pass on both routed netlists | check-scan-shift |
| Reset, four-state | no control output unknown after reset | pass (`code_valid`, `code`, `pready`, `pslverr`, `scan_out`) | check-reset-x, also in CI |
| Reset order of the handshake | a `presetn` pulse of one edge keeps the accumulators (interface, Resets) | pass in 8 cases at `pclk` 10 ns and 8 at 7 ns; the RTL before 04cff61 fails 3 of 8 | check-reset-order (reset-order-4), also in CI (10 ns) |
| Coverage | at least 90% of lines and branches | 100% of lines and branches at both levels | signoff `coverage` |

The project checks (metrics-*, check-*) are those that `make signoff` ran in
the second start of make-signoff-12, on the final databases of tile-final-12
and top-final-16.

## Using the repository

You need the tools installed on this machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy. Sign-off is the installed
`signoff` command (`signoff help`), configured in `signoff/`; the project
needs it and writes none of its checks.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: lint, the model's vectors, sign-off's lock, design, bench and mutants at both levels, the four-state reset and reset-order checks with their bad inputs, the tile through placement with its floorplan and scan check, and the early sign-off of both levels |
| `make bench` | the testbench on the RTL, every run |
| `make tile-place`, `make tile-abstract` | the tile through placement, and its LEF and Liberty views |
| `make tile-final` | the tile's clock tree, routing, GDS and views from the routed database |
| `signoff run signoff/dcg_tile.toml` | the tile's whole sign-off run, on the routed tile |
| `make top-place`, `make top-final` | the top through placement on the tile's views, and on to its clock tree, routing, post-route ECO (left out with `TOP_ECO=0`), extraction and GDS |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every project check below |
| `make check-scan-shift`, `make check-reset-x` | scan shift through every chain of both routed netlists; the four-state reset run |
| `make check-reset-order` | a one-edge `presetn` pulse after an accumulator write, with the request toggle and the synchronized reset delayed into `clk`, at `pclk` 10 and 7 ns (RTL, Icarus) |
| `make metrics-flat-timing`, `metrics-clock`, `metrics-slvt`, `metrics-utilization`, `metrics-idle-power` | flat timing, clock arrival across the hierarchy, SLVT share, utilization and the idle power ratio, on the final databases |
| `make handoff` | the views of both levels from the final databases into build/handoff, their manifest, and the pin and model checks |
| `make handoff-faults`, `handoff-faults-tile` | the hand-off checks on bad inputs, which must fail |
| `make check-top-floorplan` (`CHECK_TOP_DB=build/top/6_final.odb`) | outline, channels, layers and scan chains of the top |
| `make check-scan-shift-faults`, `check-reset-x-faults`, `check-reset-order-faults`, `metrics-faults`, `metrics-idle-power-faults` | each project check on bad inputs, which must fail |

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
