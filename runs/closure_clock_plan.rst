Clock plan between the tiles, the hub and the ports, and hold cells
===================================================================

The third pass (``top-final-6``) holds 11,115 cells named by hold repair in
the top's own 65,018: 2,807 from the tree stage (margin 10 ps on placement
parasitics) and 8,567 from the global-route stage (margin 25 ps), less those
that later repair removed or resized. This record finds where they sit and
why, from the per-endpoint hold report of the extracted database (the worst
hold path of each of the 25,157 hold endpoints at FF, with the delay cells on
it; scratch run ``top-holdshift-1``).

Where the hold cells sit
------------------------

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Launch
     - Hold cells on their worst paths
     - Paths with a hold cell
   * - scan inputs (``SI``) of every top register
     - the previous register of the chain
     - 6,124
     - 4,815
   * - sample bank port registers (``D``)
     - ``sample_data`` and ``sample_valid`` inputs
     - 2,424
     - 256
   * - reduction entry registers (``D``)
     - the tiles' regressor registers
     - 2,187
     - about 1,150
   * - error bank port registers (``D``)
     - ``error_sign`` and ``error_valid`` inputs
     - 235
     - 16
   * - code bank (``D``)
     - the tiles' encoders
     - 199
     -

A cell shared by several paths is counted once for each.

Causes
------

Scan inputs: the flow kept 25 ps of hold in hand everywhere at global route,
a margin set by the tile-to-hub paths. The measured fall of hold slack from
the end of that stage to the extraction was at most 13.1 ps on scan inputs
(over the 7,202 under 50 ps of slack), and 25.7 ps on data inputs behind the
tiles' outputs, whose long top wires read faster once extracted. Most scan
hops are under 2 um (mean 2.1 um over 7,356 hops at placement), so their
hold cells buy margin that the scan inputs do not need.

Port registers: the input budgets have a minimum of 0 ps from the mean
register arrival (the specification's), so a port register must be clocked
no later than that mean plus its input path. The top's port registers hang
on their own branch of the tree (``clk_regs``), whose root passes seven delay
buffers that the tree builder put in to balance it, and whose leaves are fed
over long wires (at the tree stage 57 ps of wire into one leaf buffer, 171 ps
of slew). A branch that is mostly wire keeps its delay at FF, while the
hub's branch, mostly cells, gets faster, so the port registers sit at the
mean at SS and after it at FF:

.. list-table::
   :header-rows: 1

   * - Registers (``top-final-6``)
     - SS
     - FF
   * - every ``clk`` register of the block, mean
     - 418.2 ps
     - 271.9 ps
   * - top's port registers, mean
     - 423.0 ps
     - 280.0 ps
   * - error bank port register ``port_sign[11]``, clock as the hold check
       reads it
     - 415.7 ps
     - about 323 ps
   * - sample bank port registers, hold requirement at ``D``, mean
     -
     - 328.2 ps

So each ``sample_data`` input took about nine delay cells (75 ps at FF), and
each ``error_sign`` input fifteen. At SS those fifteen cells cost 330 ps, and
the error port's setup was left at +12.6 ps, the second-worst setup group of
the pass.

Reduction entry registers: they capture the tiles' regressors on the hub's
gated branch, four levels below the hub gate, which itself follows a delay
buffer that the builder added. The tiles launch from their own trees behind
their pins (FF: tile pins 142.3 to 165.8 ps, tile registers 249.6 to
295.7 ps), and the entry registers are clocked up to 336 ps at FF by the
hold requirement (mean 298.4 ps). The tile-to-entry paths have about 570 ps
of setup slack.

What this pass changes, and what it leaves
------------------------------------------

The fourth pass (``make-signoff-4``) sets the global-route stage's hold
margin from the measured fall: 14 ps on every endpoint, and 27 ps (13 ps of
extra clock uncertainty on their clock pins, during repair only) on the
2,561 registers that capture a tile output. The tree is unchanged. A scratch
tree stage with the builder's buffer distance at 40 um (``top-cts-8``, on
the third pass's placement) moved the top's sinks later (370.6 to 471.9 ps at
SS, against 347.6 to 457.9 ps) and left hold before repair at -85.9 ps
against -90.9 ps, so it was not taken.

Next for the tree:

- the port registers' branch: buffer its long leaf wires so that it scales
  with the corners as the hub's branch does, and take out delay buffers at
  its root until its registers sit at or before the mean at FF, within the
  specification's 50 ps of the mean at SS;
- the entry registers: a branch of their own from the hub gate's output,
  two levels shallower than the hub's, so that they are clocked no later
  than the tiles launch (at FF about 250 to 290 ps).

Fourth pass
-----------

The fourth pass (runs/top_pass4.rst) put 2,795 hold cells in at the tree
stage and 4,613 at global route, and ends with 7,308 in ``top-final-7``
(11,115 in the third pass). Its ``clk`` registers still span 106.9 ps at SS
in flat timing (370.0 to 476.9 ps), since its tree is the third pass's.
The extra margin on the registers that capture a tile output reached their
scan inputs too, and the reset synchronizer's scan hop into an entry
register, across the two branches above, drew five hold cells onto the
reset's net and broke setup by 98.9 ps. With the chains stitched one clock
gate at a time and the extra margin kept off the scan inputs, the same
placement's global route needs 2,018 hold cells instead of 4,613
(``top-grt-10``, unrouted). The tree itself is unchanged, and the two items
above are still the next step for it.

Release pass: where the hold cells sit
--------------------------------------

``scripts/hold_cells.tcl`` lists every cell that hold repair named in a
database with the pins that its chain ends on, and ``scripts/hold_cells.py``
sorts them by endpoint group (a cell counts once); the first fails on a
database without hold cells (tried on the release's placement) and the
second on a line that it can't read (tried on a one-word file). On the release pass's
databases (``make-signoff-6``):

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - tree stage (``4_cts``)
     - global route (``5_1_grt``)
     - final (``top-final-10``)
   * - reduction entry registers, ``D`` (tile to hub)
     - 183
     - 4,453
     - 4,623
   * - sample inputs (input buffers and ``port_data`` ``D``)
     - 2,343
     - 2,432
     - 2,546
   * - code bank, tiles' encoders to corner turn and ``code`` ``D``
     - 71
     - 485
     - 586
   * - scan inputs and the rest
     - 315
     - 1,161
     - 1,748
   * - all
     - 2,912
     - 8,531
     - 9,503

Half of the cells sit on the 2,560 one-flop paths from the tiles' regressor
outputs into the entry registers. Timed on the final database at FF with the
tiles' views and the hold cells' own delay taken out
(``find_timing_paths`` to each entry ``D``), those paths have a natural hold
slack of -42.0 ps at worst, -20.4 ps at the 10th percentile and +0.6 ps at
the median; their setup slack is 615 ps or more at SS. The entry registers'
own paths into the reduction's sums have a natural hold slack of +16.1 ps at
worst and +52.6 ps at the 10th percentile, and the worst setup path of the
pass (+9.1 ps) is one of them. So the entry registers can be clocked about
45 ps earlier at FF: the tile-to-entry paths then need almost no hold cell,
two dozen sum registers need one, and the worst setup path gains the same.

The clock path shows where the lateness comes from. The builder's H-tree
for the macro sinks (16 tile clock pins and the two gates) clustered the
hub's gate, at the middle of the die, with three tiles 76 um to its west
(``clkbuf_leaf_0_clk``), behind a delay buffer that its latency balancing
added halfway; the hub's registers then hang four levels below the gate. At
FF the entry register of the worst path is clocked at 291.2 ps, the tile
that launches into it at 134.1 ps at its pin and about 250 to 290 ps at its
registers.

Two other ways were weighed and not taken:

- Delaying each tile's clock pin (one delay chain a tile after the tree)
  would meet most tile-to-entry paths with 30 to 65 ps a tile, at the cost of
  the hub-to-tile paths (+19.9 ps of hold slack at worst). But sign-off reads
  the design flat, and its port budgets and port-register window count from
  the mean arrival over all 41,806 registers, 34,528 of them in the tiles:
  the mean would move 40 ps later at FF and about 60 at SS, and the top's
  port registers, now 44.4 ps before it at worst at SS, would leave the
  specification's 50 ps window.
- A branch of the hub's tree for the entry registers alone, from the gate's
  output: 2,560 sinks need about as many levels as the hub's own tree, so it
  would gain a few picoseconds, not 45.

Hub feed
--------

The change feeds the hub's gate from the branch buffer above its leaf
(``clkbuf_1_1_0_clk``, 28 um from the gate), through a copy of its delay
buffer placed beside it; the old delay buffer stays on the leaf as a dummy
load. The whole hub (reduction and accumulators, 5,690 registers) moves
earlier, so the sums and increments move with the entry registers and only
the paths that leave or enter the hub see the change. Three scratch runs
took it from the release's placement (``3_place.odb`` of ``make-signoff-6``)
through the tree and global-route stages, at 8 threads, beside other work;
the release's own stages are the reference (``top-hub-0``, a rerun of the
release's tree stage at 4 threads, gave the same 2,912 hold cells):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hub's entry registers, mean at SS / FF
     - Tile clock pins at SS
     - Hold cells after the tree / global route
     - End of global route: setup at SS, hold at FF
   * - ``make-signoff-6``
     - the release
     - 398.5 / 249.5 ps
     - 210.4 to 227.7 ps
     - 2,912 / 8,531
     - +5.0 ps; -9.5 ps (TNS -97.2 ps)
   * - ``top-hub-1``
     - delay buffer moved beside the gate; the flow's own port reference
     - 336.8 / 205.5 ps
     - 199.9 to 236.3 ps
     - 2,569 / 6,833
     - -29.0 ps; -22.8 ps
   * - ``top-hub-2``
     - and the tiles' resets on a branch of their own
     - same tree
     - 199.9 to 236.3 ps
     - 2,568 / 5,252
     - +16.4 ps; -14.1 ps (TNS -631.8 ps)
   * - ``top-hub-3``
     - a copy of the delay buffer, the old one kept as a dummy load; the
       global-route stage reads the SDC on its own parasitics
     - 336.6 / 205.4 ps
     - 203.9 to 236.3 ps
     - 1,734 / 4,391
     - +32.5 ps; -21.9 ps (TNS -1,781.0 ps)

The arrivals are the tree stage's, on placement estimates (the flat sign-off
figures of the release, 412.8 ps for the top's mean at SS, come from
extraction and read about 12 ps later).

What each run showed:

- ``top-hub-1``: the hub moved 62 ps earlier at SS and 44 ps at FF, and the
  entry registers' hold cells at global route fell from 4,453 to 1,325. The
  top's own mean then lies 55 ps before the flat mean that sign-off uses,
  and the flow, which sees each tile as a macro that ``at_mean_arrival``
  leaves out, would have timed every port against a reference 55 ps early.
  The flow SDC now names its own reference: the register nearest the mean
  over the top's registers and each tile's 2,158 registers at its pin's
  arrival plus their mean insertion (195.5 ps at SS, 115.5 ps at FF, which
  the tile's view stage now writes beside each view, taken behind the tile's
  SDC driver; make-signoff-6's flat figures are about 201.6 and 118). Setup
  at the end of global route was -29.0 ps, from the compute reset's
  synchronizer into 1,040 increment registers: hold repair had put two
  delay cells on the reset's trunk for the tiles' ``rst_n`` pins, whose hold
  the tile's view asks 108.8 ps at FF, and a scan hop.
- ``top-hub-2``: an inverter of its own from the synchronizer now drives
  the 16 tile reset pins, so their delay stays on their branch; setup ended
  at +16.4 ps. The sample inputs' hold cells rose at global route (2,607
  against 1,629 in the release) because the stage read its SDC before any
  parasitics, so that the port reference was chosen at arrivals without
  wires (mean 274.3 ps at SS).
- ``top-hub-3``: moving the old delay buffer had lightened the leaf of three
  tiles and spread the tile pins from 17 to 36 ps at SS; kept as a dummy, it
  holds the early side (203.9 against 199.9 ps). The global-route stage now
  reads the SDC after the global route's parasitics (a first start read it
  on placement estimates, whose clock wires the platform takes at 51 ohm/um,
  and chose a reference 14.7 ps from the mean). Hold cells: 1,734 after the
  tree and 4,391 after global route, against 2,912 and 8,531; setup at the
  end of the stage +32.5 ps against +5.0 ps. The entry registers' ``D`` keep
  107 cells (4,453 in the release).

What is left after ``top-hub-3``'s global route: hold at FF ends at -21.9 ps
(TNS -1,781.0 ps), mostly from tiles 12 and 15 into the code bank, whose
clock pins the changed branch made earlier; the post-route ECO repairs what
extraction shows. The sample inputs still take about 2,500 cells, set by the
port registers' place in the 50 ps window (``port_data`` 17 ps after the
flat mean on average at SS, up to 35 ps), and the code bank's share rose
from 485 to 631.

The routed pass that followed from ``top-hub-3`` stopped in the post-route
ECO (runs/top_hub_pass.rst), so the switch is off on the main branch.

Correction, from the later sign-off run ``top-signoff-hub5``
(runs/top_hub_pass.rst): sign-off's clocks and slack groups time the top
with the tiles' views, and their mean is the top's own registers', not the
flat chip's. The premise of ``top-hub-1``'s port reference above ("the flat
mean that sign-off uses") was wrong; with the hub fed early, the flow's
reference stood 30 ps (SS) to 36 ps (FF) after sign-off's, and the port
registers fell outside sign-off's 50 ps window. That reference and the
tile views' register and insertion files that fed it are taken out of the
flow, which again times its ports against ``at_mean_arrival``, as sign-off
does.
