Narcissus-DCG plan
==================

Narcissus-DCG is the switch-code generator of a 16 GS/s segmented DAC.
Every 1 GHz cycle it takes 16 interpolated samples, corrects each one for the
skew of the segments that its neighbors switch, rounds and saturates it, and
splits it into 15 unary and 11 binary cells, each drawn as a pair of
complementary switches.
A sign-sign LMS loop learns the correction coefficients from the calibration
comparator's error signs.
The block is hardened on ASAP7 as a top level, ``dcg``, that holds 16 copies
of one hardened tile, ``dcg_tile``, one for each phase.

What the ports and registers do is specified in the interface page
(Narcissus-DCG interface).
This page gives the units, the partitions, the pipelines, the clocks and the
floorplan.

The RTL is frozen at commit ``25ec1fe`` (``TAPS = 5``).
Any later change to ``rtl/`` needs a reason from a timing or sign-off report,
a review finding or a failing test, and is recorded with it in ``runs/``.
The placed timing misses of the top were closed without an RTL change, by
placing the reset synchronizers in the hub and by timing repair after the
clock tree.

One change has been made since, in commit ``10417f2``, for the setup miss of
the routed top (-44.5 ps at SS in ``top-signoff-1``).
The reduction keeps a decoded copy of ``STEP`` (eight flops) on the hub's
gated clock, loaded at every edge from the next value of the ``clk``-side
copy, and the increments are shifted by that copy.
The path from the ``clk``-side copy on the port-register branch through the
decode to the 1,040 increment registers on the gated branch is gone.
The copy equals ``STEP`` in every cycle in which a sum is kept, because a
kept sum keeps the hub's gate open for that cycle's edge, so every rule of
the interface holds to the cycle and the bench passes unchanged.

A second change, in commit ``7b8e40f``, adds only an assertion to the top:
in every ``clk`` cycle out of reset, the 16 tiles' regressor-valid flags
agree.
Its reason is a surviving mutant of the top's sign-off run
``top-signoff-1`` (one tile's history clear taken out), which the sum at the
ports hides; the assertion fails three bench runs on hand-made copies of that
mutant (Verification, Mutants).
The next commit gives the assertion a start condition (``rst_n`` low at two
edges in a row) and two flags for it, because the tile's gate simulation
failed the first form before the reset had acted (Verification, Mutants).
Synthesis removes the assertion and its flags.

A fourth change, in commit ``04cff61``, adds one flop to the ``clk`` end of
the handshake, ``req_clear``, which holds the handshake in reset after a
``presetn`` reset until the synchronized request toggle shows the register
file's reset value.
Its reason is a failing test: after a one-edge ``presetn`` pulse that
followed an accumulator write, with the request toggle 300 to 900 ps later
into ``clk`` than the synchronized reset, the ``clk`` end left reset while
its synchronized toggle still showed the write's request, repeated the write
and lost what adaptation had learned since (``check-reset-order``, which
fails 3 of its 8 cases on the RTL before the change and passes all 8 after
it).
The top's netlist is the one of that commit.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level and region
     - Function
   * - sample bank
     - ``dcg_sample_bank``
     - top, west strip
     - port register, the previous vector and phase 15 of the one before,
       and each tile's window with its masks and valids
   * - error bank
     - ``dcg_error_bank``
     - top, north strip
     - error port register, the previous vector and the wrapped phases of the
       one before, and each tile's error window
   * - correction datapath
     - ``dcg_correction``
     - tile
     - segment decode, coefficient select, compression, rounding and
       saturation
   * - switch encoder
     - ``dcg_encoder``
     - tile
     - cells, polarity, mix-mode swap, return-to-zero and the invalid-sample
       zero code
   * - tap table
     - ``dcg_tap_table``
     - tile
     - ``16 TAPS`` coefficients of 12 bits in flip-flops
   * - regressor unit
     - ``dcg_regressor``
     - tile
     - 32-entry history of the own sample and the ``16 TAPS`` ternary
       regressors
   * - tile clocking
     - ``dcg_tile_clocking``
     - tile
     - activity flops and the three root clock gates
   * - code bank
     - ``dcg_code_bank``
     - top, east strip
     - corner turn and the code port register
   * - regressor reduction
     - ``dcg_reduction``
     - top, hub
     - input registers and the sum of the 16 tiles' regressors
   * - tap accumulators
     - ``dcg_accumulators``
     - top, hub
     - ``16 TAPS`` saturating 20-bit accumulators
   * - refresh sequencer
     - ``dcg_refresh``
     - top, hub
     - one coefficient a cycle to every tile
   * - register file
     - ``dcg_regfile``
     - top, north strip
     - APB4 slave on ``pclk`` and the ``pclk`` end of the handshake
   * - ``clk`` end
     - ``dcg_clk_end``
     - top, hub
     - ``clk`` end of the handshake and the ``clk``-side configuration
   * - reset
     - ``dcg_reset``
     - top, hub
     - reset synchronizers
   * - wrappers
     - ``dcg_clock_gate``, ``dcg_sync``
     - both
     - ``ICGx1_ASAP7_75t_L`` with its test enable, and the two-stage
       synchronizer

``TAPS`` is set in ``dcg_pkg`` and read by both levels, so the top
instantiates every tile with no parameter override.

Pipelines
---------

The code path of the vector presented in cycle ``n``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
   * - ``n + 1``
     - port register, with the masks and ``A`` taken in cycle ``n``
     - sample bank
   * - ``n + 2``
     - previous vector, phase 15 of the one before
     - sample bank
   * - ``n + 3``
     - window register (tile input)
     - correction datapath
   * - ``n + 4``
     - segment decode and coefficient select
     - correction datapath
   * - ``n + 5``
     - compression of the tap terms
     - correction datapath
   * - ``n + 6``
     - final sum, rounding and saturation
     - correction datapath
   * - ``n + 7``
     - switch pairs (tile output)
     - switch encoder
   * - ``n + 8``
     - corner turn, code port register
     - code bank

The adaptation path of the error vector presented in cycle ``n``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
   * - ``n + 1``
     - error port register
     - error bank
   * - ``n + 2``
     - previous vector, wrapped phases of the one before
     - error bank
   * - ``n + 3``
     - error window and own sample (tile input)
     - regressor unit
   * - ``n + 4``
     - history entry of sample ``n``, or a clear; ``DELAY`` register
     - regressor unit
   * - ``n + 5``
     - regressors (tile output)
     - regressor unit
   * - ``n + 6``
     - regressor input register
     - regressor reduction
   * - ``n + 7``
     - sum of 16 tiles
     - regressor reduction
   * - ``n + 8``
     - sum shifted by ``STEP``
     - regressor reduction
   * - ``n + 9``
     - accumulator
     - tap accumulators

The refresh entry issued at edge ``e`` leaves the hub's refresh register in
cycle ``e``, is registered at the tile's input at ``e + 1`` and written into
the table at ``e + 2``.

Tile ports
----------

``W = 16 TAPS`` and ``I`` is the width of an entry index.
Every input is driven by a register of the top and every output comes from a
register of the tile, except ``tab_early``, which is the sequencer's decision
for the next edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Edge
     - Cycle (vector ``n``)
     - Function
   * - ``clk``
     - 1
     - south
     -
     - clock
   * - ``rst_n``
     - 1
     - south
     -
     - the top's synchronized reset, registered once in the tile
   * - ``win_data``
     - ``16 TAPS``
     - west
     - ``n + 2``
     - window sample of tap ``t`` in bits ``16t+15:16t``
   * - ``win_valid``, ``win_mix``, ``win_rtz``
     - ``TAPS``
     - west
     - ``n + 2``
     - each window sample's vector valid and its phase's mask bits
   * - ``next_valid``
     - 1
     - west
     - ``n + 2``
     - valid of vector ``n + 1``, for the datapath gate
   * - ``code``
     - 52
     - east
     - ``n + 7``
     - bit ``2 cell + leg``
   * - ``code_valid``
     - 1
     - east
     - ``n + 7``
     - own sample valid
   * - ``win_adapt``, ``next_adapt``
     - 1
     - south
     - ``n + 2``
     - ``A`` of vector ``n`` and of vector ``n + 1``
   * - ``err_sign``, ``err_valid``
     - ``TAPS``
     - south
     - ``n + 2``
     - error sign of tap ``t`` (phase ``q - t + 1``) and its vector's valid
   * - ``err_rtz``
     - ``TAPS``
     - south
     - ``n + 2``
     - ``RTZ`` bit of phase ``q - t + 1`` in the masks of vector ``n``
   * - ``cfg_delay``
     - 5
     - south
     - ``n + 3``
     - ``DELAY``, registered in the tile
   * - ``tab_early``
     - 1
     - south
     - ``e - 1``
     - an entry is issued at edge ``e``
   * - ``tab_valid``, ``tab_index``, ``tab_coef``
     - 1, ``I``, 12
     - south
     - ``e``
     - refresh entry
   * - ``regr_valid``
     - 1
     - south
     - ``n + 5``
     - the history held sample ``n - D``
   * - ``regr_pos``, ``regr_neg``
     - ``W``
     - south
     - ``n + 5``
     - regressor of tap ``t`` and segment ``g`` at bit ``16t+g``: +1 or -1
   * - ``scan_enable``, ``test_mode``
     - 1
     - south
     -
     - scan controls
   * - ``scan_in``, ``scan_out``
     - 2
     - south
     -
     - the tile's two ``clk`` chains

Clocks and resets
-----------------

``clk`` (1.0 ns) clocks everything but the register file, and ``pclk``
(10 ns, asynchronous) clocks the register file.
In ``shift`` both run at 10 ns with ``scan_enable`` and ``test_mode`` at 1.

``rst_n`` passes a two-stage synchronizer on ``clk`` whose output resets the
top's ``clk`` flops synchronously.
Each tile registers that output once more, so the tiles enter and leave reset
one edge after the top.
``presetn`` passes a two-stage synchronizer on ``pclk``.
Its output resets the ``pclk`` flops and passes a second two-stage
synchronizer on ``clk``, whose output resets the ``clk``-side configuration
and the ``clk`` end of the handshake.
That synchronizer does not order the ``clk`` end's release against the
request toggle, which crosses on a synchronizer of its own, so the ``clk`` end
also holds its handshake in reset until the synchronized toggle shows the
register file's reset value, 0.
The interface's limit on the ``pclk`` period, seven ``clk`` periods
(Transfers to the ``clk`` side), comes from the shortest ``presetn`` pulse.
When ``presetn`` is low at ``pclk`` edge ``r`` alone, the synchronized
``presetn`` falls at edge ``r + 1`` and the register file leaves reset at
``r + 3``, taking its acknowledge synchronizer as it stands.
The ``clk`` end's acknowledge of 0 must therefore reach the first stage of
``u_regfile/u_ack_sync`` before edge ``r + 2``, one ``pclk`` period after
the fall.
On the way, the synchronized ``presetn`` reaches ``u_reset/u_cfg_sync``
within 2,000 ps (the bound from ``pclk`` to ``clk``), the ``clk`` end is
reset at the third ``clk`` edge after it arrives, that is within three
``clk`` periods, and the acknowledge reaches ``u_ack_sync`` within 1,000 ps
(the bound from ``clk`` to ``pclk``): six ``clk`` periods in all.
Seven leave one ``clk`` period to spare.
With that period the ``clk`` end is in reset with its acknowledge at 0 before
the register file leaves reset, and the toggle's reset value reaches it
before any new request can, so neither end takes a toggle from before the
reset as a new request or acknowledge.

Every flip-flop is a scan flop except the first stage of each synchronizer.
No ASAP7 scan flop has an asynchronous reset, so every reset is synchronous.

Clock gating
------------

Each tile has three root gates, behind ``dcg_clock_gate``:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open
   * - datapath
     - window register, correction datapath, encoder, tile output register
     - from the cycle before a valid own sample arrives until the zero code
       behind the last one has left the output register
   * - table
     - refresh input register and the tap table
     - for each refresh write, from ``tab_early``
   * - regressor
     - error window, history, regressor register
     - while ``A = 1`` arrives, and after a vector with ``A = 0`` until the
       history is clear and a zero regressor has left the tile
   * - code bank (top)
     - code port register
     - while a valid vector or a non-zero code is in the last two stages
   * - accumulators (top)
     - regressor input register to the accumulators
     - while a vector with ``A = 1`` is in that pipeline, until a zero sum has
       passed, and for an APB accumulator access

Every gate is also open while its domain is in reset, since the resets are
synchronous.
The activity flops are clocked at the leaves, on the free clock.

Clock trees
-----------

The tile's tree starts at its ``clk`` pin and has the three root gates as
sinks of its root net, each with its own subtree below.
Its insertion delay is about 197 ps at SS and 117 ps at FF, and the tile's
views give it as the clock-tree path of the ``clk`` pin.

The top's tree runs from ``clk`` on the north edge to the hub and out to the
16 tile pins, the port registers in the strips and the hub's gates.
The tree builder reads each tile's insertion from its view and drives the
tile pin that much earlier, so that the tiles' registers and the top's see
the same edge.
After the tree the top's registers are clocked at 402 to 495 ps at SS, and
the tile pins at 217 to 239 ps, which with the tile's own 197 ps lands
inside the top's spread (run ``top-cts-1``).
Clock wires are estimated on M6, since over the tiles only M6 and M7 are
free to the top.
Leaves span at most 20 um.
The code bank's 840 registers fill the strip at the right edge, about 8 um
wide and 300 um tall, where the builder's clustering still made leaves of
up to 211 um; after the tree, the bank's sinks are dealt out again in runs
along the strip to the same leaf buffers, each buffer moved to its run, and
a register that the builder left on a trunk far from its driver moves to
the leaf below that trunk (``flow/top/leaf_cluster.tcl``; widest leaf 42 um
in ``top-cts-4``; through the whole third pass in ``make-signoff-2``, where
the bank's clock pins pass sign-off's slew limit).
``pclk`` has no leaf level: its 84 registers hang on the builder's last
H-tree nets, whose buffers stand near its root, and six of them, 92 to
100 um out, missed the slew limit in that pass. Far sinks on any trunk
with no leaf in reach now get a leaf buffer of their own, one for each
group within 30 um (10 buffers for 86 sinks in the scratch run
``top-cts-6``, not yet routed).

The hub is clocked ahead of the tiles on purpose. Its 2,560 entry registers
take the tiles' regressors over one wire and no logic, with 615 ps or more
of setup slack at SS, while their own paths into the sums have +16 ps or
more of hold slack at FF without any delay cell. Balanced with the tiles,
as the tree builder balances them, those one-flop paths took 4,623 of the
release's 9,503 hold cells. Under the clock plan switch (``dcg_hub_feed``
in flow/top/dcg.flow.sdc, off; runs/top_hub_pass.rst), the hub's gate is fed
from the branch buffer above the leaf that the builder gave it, and the
hub's registers arrive about 60 ps earlier at SS and 45 ps at FF than the
balanced tree put them. A routed pass with it (scratch run ``top-eco-5``)
kept 5,460 hold cells, 353 of them on the entry registers, but failed
sign-off's clocks and slack groups. Sign-off times the top with the tiles'
views, so its port budgets and its 50 ps window for the port registers
count from the mean over the top's own ``clk`` registers (7,278 in that
pass), not over the flat chip. The hub is 5,690 of them and pulls that mean early with it
(384.1 ps at SS against 412.8 in the release), while the port registers
stayed on their trunks: the sample and error banks behind the register
tree's seven delay buffers, the code bank behind its gate and two delay
buffers on a leaf shared with tiles, up to 96 ps after the mean at SS. The
plan for the switch is therefore to move those trunks with the hub, so that
the port registers sit within the window of the new mean (judged at global
route in ``top-hub-4`` to ``-9``, runs/top_hub_pass.rst), and to keep the
paths from the top's banks into the tiles, which then launch earlier, in
view.

Size
----

The first estimate gave the top's own logic 17,000 cells and the whole block
about 400,000.
Both were made before the reduction and the accumulators were drawn at
``TAPS = 5``, and the synthesis of the top at that setting (the third pass's
netlist, ``make-signoff-2``) sets the planned size at 45,000 cells, with a
ceiling of twice that.
The reduction and the accumulators hold 83% of it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at synthesis
     - Flip-flops
     - Size driver
   * - regressor reduction
     - 21,832
     - 4,090
     - 2,560 entry registers (16 tiles, 80 regressors of 2 bits each) and the
       adder tree that sums them
   * - tap accumulators
     - 20,135
     - 1,600
     - 80 saturating accumulators of 20 bits
   * - code bank
     - 2,607
     - 839
     - 16 codes of 52 bits and the corner turn
   * - sample bank
     - 2,499
     - 599
     - port register, previous vector and the windows
   * - ``clk`` end
     - 1,839
     - 65
     - configuration and the handshake
   * - refresh sequencer
     - 1,082
     - 34
     -
   * - register file
     - 512
     - 80
     -
   * - error bank, hub gate, reset, synchronizers and two cells at the top
       level
     - 264
     - 55
     -
   * - top's own logic
     - 50,770
     - 7,362
     - 44,457 without the buffers and ties that synthesis adds
       (``top-synth-taps5``)

Placement, the clock tree and timing repair bring the top's own count to
63,963 in the release pass (``top-final-10``, ``make-signoff-6``), of which
9,503 are hold delay cells (65,018 and 8,567 in the third pass,
``top-final-6``); these are a matter of the clock plan (section Clock
trees), not of size.
With the tile's 15,144 routed cells (``tile-final-7``) the whole block places
306,267 cells, against the 400,000 first estimated.
The second clock plan takes the top's own count to 59,768 (``top-final-15``,
``make-signoff-11``), of which 5,279 are hold delay cells.
With the repaired reset order of commit ``04cff61`` the top synthesizes to
49,171 cells (44,714 without buffers and ties, ``top-signoff-23``) and
routes to 57,950 (``top-final-16``, ``make-signoff-12``), of which 5,096
are hold delay cells, and the whole block to 300,254 with the tiles of
``tile-final-12``.

Floorplan
---------

The tile's core is sized from its own netlist, not from the plan's first
estimate.
Its cell area after the scan swap is grown by 4.3%, the growth that the
clock tree and timing repair added on the first routed tile (run
``tile-route-1``, 2,121.5 to 2,212.4 um2), and divided by the 58% target
utilization, at a width of about twice the height.

.. list-table::
   :header-rows: 1

   * - Tile at ``TAPS = 5``
     - Value
   * - cell area after the scan swap
     - 2,121.5 um2
   * - routed estimate (+4.3%)
     - 2,212.7 um2
   * - core at 58%
     - 87.264 x 43.740 um (3,816.9 um2, 162 rows)
   * - die
     - 89.424 x 45.900 um
   * - placed utilization (taps included, ``make-signoff-12``)
     - 56.1%

The plan's first outline, about 107 x 54 um, was made for a tile of 24,000
cells.
The tile synthesizes to 14,831 cells at ``TAPS = 5``, the setting nearest that
estimate, so the outline follows the real area.
The first routed tile, on a core sized for 15% growth, filled 53.0% of it
(``tile-route-1``), so the core was corrected once to the measured growth.

The tile's pins are on three edges.
The window samples, their masks and valids and ``next_valid`` are on the west
edge on M4 in tap order.
The 52 code bits and ``code_valid`` are on the east edge on M4, bit 0 at the
south end.
Everything else (regressors, error window, refresh bus, configuration, clock,
reset and scan) is on the south edge on M5.
The tile routes on M1 to M5 and its supply pins are its M5 stripes, so M6 and
M7 above it belong to the top.

The top is a grid of three columns and six rows of tile slots, row 0 at the
north.
The west and east columns hold six tiles each.
The middle column holds tiles in rows 0, 1, 4 and 5, and its rows 2 and 3 form
the hub.
Phases are assigned in row order, so that each window draws its samples from
the bank beside its own row or the next one, except for the wrap between
phases 15 and 0.

.. list-table::
   :header-rows: 1

   * - Row
     - West
     - Middle
     - East
     - Orientation
   * - 0
     - 0
     - 1
     - 2
     - R0
   * - 1
     - 3
     - 4
     - 5
     - R0
   * - 2
     - 6
     - hub
     - 7
     - R0
   * - 3
     - 8
     - hub
     - 9
     - MX
   * - 4
     - 10
     - 11
     - 12
     - MX
   * - 5
     - 13
     - 14
     - 15
     - MX

Tiles in rows 0 to 2 stand upright and those in rows 3 to 5 are mirrored, so
that every tile's south edge, with its regressor and refresh pins, faces the
hub.
The channels between tiles and the strips along the die's edges are each just
under 12 um, the most that the specification allows, so the die follows from
the tile.
The slots aim 0.048 um below 12 um, since the placer moves each tile by up to
one track to put its pins on tracks, and the placed channels measure 11.84 to
11.95 um.

.. list-table::
   :header-rows: 1

   * - Top
     - Derivation
     - At ``TAPS = 5``
   * - die width
     - 2 strips + 3 tiles + 2 channels
     - 316.008 um
   * - die height
     - 2 strips + 6 tiles + 5 channels
     - 358.560 um
   * - hub
     - 1 tile wide, 2 tiles and 1 channel high
     - 89.424 x 103.68 um

The west strip holds the sample port register and the window fan-out, the
north strip the register file and the error port register, the east strip the code port register, and the south strip the
scan ports.
The hub holds the regressor reduction, the accumulators, the refresh
sequencer, the ``clk``-side configuration and the reset synchronizers.
The synchronized ``clk`` reset gates the reduction's 1,040 increment registers
and the accumulators' 1,600 bits in the same cycle; from the north strip that
wire missed setup by up to 61 ps at placement (run ``top-place-taps5b``), and
every other load of it is a plain synchronous reset with the whole period.
Its size is set by the 2,560 regressor wires that converge on it at
``TAPS = 5`` (16 tiles, 80 regressors of 2 bits each), not by its cells.
The corner turn runs east over the tiles on M6 and M7.

Budgets
-------

The latency is 8 cycles against the specification's 13, which leaves five
stages for later timing fixes.

The tile's port budgets follow from the top's floorplan.
Every tile input is driven by a register of the top and every output ends in
one, and a wire across a channel and up to two tile heights of the hub takes
about 200 ps with its buffers.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Budget
     - Reason
   * - inputs
     - 20 to 550 ps
     - top clock-to-output (about 50 ps) and the wire from the bank or the hub
   * - ``tab_early``
     - up to 650 ps
     - the sequencer's decision crosses the boundary unregistered, and the tile
       registers it in an activity flop with no logic in front
   * - outputs
     - 0 to 450 ps
     - the wire to the top's register and its setup
