Narcissus-DCG integration
=========================

Narcissus-DCG (``dcg``) is the switch-code generator of one channel of a
16 GS/s segmented DAC.
In each ``clk`` cycle it takes 16 polyphase samples from the interpolator,
corrects each one for the skew of the segments that its neighbors switch, and
drives the 832 switch-code bits of the channel.
A sign-sign LMS loop learns the correction coefficients from the calibration
comparator's error signs.
The block is hardened on ASAP7 and holds 16 copies of one hardened tile,
``dcg_tile``, one for each phase.
A transmitter places four copies of ``dcg``, one for each DAC channel, and
this guide gives what you need to place, connect and supply them.
What the ports do, cycle by cycle, is specified in the interface
(Narcissus-DCG interface).

The block is signed off at both levels (see Open items for what sign-off
did not check).
The figures in this guide come from the pass ``make-signoff-12`` of the
main branch after release 1.0, which has the second clock plan for the top
and the repaired reset order of the APB handshake (commit ``04cff61``).
``make signoff`` built it from a clean clone and was started again in the
same clone at commit ``1d6f120``, whose only change for the build was the
recorded figures of sign-off's record check, with every stage kept.
Its top was given its clock tree in ``top-cts-18``, routed globally in
``top-grt-18`` and in detail in ``top-route-13``, repaired after routing by
the post-route ECO ``top-eco-12``, and finished and extracted in
``top-final-16``.
Its sign-off run ``top-signoff-23`` printed SIGNOFF PASS.
The tiles inside are those of ``tile-final-12``, which signed off in
``tile-signoff-22``.

This pass is release 1.1 (tag ``v1.1``): both levels also passed the
release bars on its databases (``tile-signoff-23``, ``top-signoff-24``).
Release 1.0 (tag ``v1.0``) is the earlier pass ``make-signoff-6``, and its
figures are in runs/top_pass6.rst; it has the reset-order fault that commit
``04cff61`` repaired (Resets).
``make handoff`` writes the views of the databases in your build folder.
On this pass's databases it ran as ``handoff-8``, and the views of release
1.0 are those of ``handoff-6`` on ``make-signoff-6``.

Outline and pins
----------------

The block is a rectangle of 316.008 x 358.560 um (113,307.8 um2), with its
core 1.08 um inside each edge (run ``top-final-16``).
Each tile inside it measures 89.424 x 45.900 um.

.. figure:: ../runs/images/dcg_top_routed_pass12.png

   The routed block, run ``top-final-16``.

Signal pins are 0.024 um wide and 0.5 um deep and sit on routing tracks at a
pitch of 0.048 um.
Pins on the west and east edges are on M4, and pins on the north and south
edges are on M5.
The table gives the pin centres in the block's coordinates, with the origin at
the lower-left corner, as the final DEF of ``top-final-16``
(``build/top/6_final.def``) has them.
The positions in the table were read again from that DEF and are unchanged
from release 1.0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``sample_data[255:0]``
     - west
     - M4
     - y from 346.044 (``sample_data[0]``) down to 12.540
       (``sample_data[255]``), phase 0 at the north end
   * - ``sample_valid``
     - west
     - M4
     - y 179.292, between phases 7 and 8
   * - ``code[831:0]``
     - east
     - M4
     - y from 12.060 (``code[0]``) up to 346.476 (``code[831]``)
   * - ``code_valid``
     - east
     - M4
     - y 179.100, after ``code[415]``
   * - ``clk``
     - east
     - M4
     - y 179.484, before ``code[416]``
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``,
       ``pprot``, ``prdata``, ``pready``, ``pslverr``
     - north
     - M5
     - x from 113.724 (``psel``) to 185.724 (``pslverr``), in that order
   * - ``pclk``
     - north
     - M5
     - x 186.588
   * - ``presetn``
     - north
     - M5
     - x 187.404
   * - ``rst_n``
     - north
     - M5
     - x 188.220
   * - ``error_valid``, ``error_sign[15:0]``
     - north
     - M5
     - x from 189.036 (``error_valid``) to 202.284 (``error_sign[15]``)
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - south
     - M5
     - x from 115.548 (``scan_in[0]``) to 200.460 (``scan_out[8]``), each
       ``scan_in`` beside its ``scan_out``
   * - ``scan_enable``, ``test_mode``
     - south
     - M5
     - x 151.308 and 155.772, between chains 3 and 4

The supply pins are the M9 straps described under Power.

Signals inside the block are routed on M2 to M7, and the sign-off routing
check of ``top-signoff-23`` finds no signal wire above M7.
The tiles route on M1 to M5.
The supply grid uses M1 and M2 rails, M6 and M7 straps and a mesh on M8 and
M9 that covers the whole outline.
No routing layer over the block is therefore free for the chip's signals, and
the block was signed off with no chip wiring over it, so route chip signals
around the outline.

Clocks
------

``clk`` is the compute clock at 1.0 GHz.
``pclk`` is the APB clock at 100 MHz (10 ns) and clocks the register file and
the first synchronizer of ``presetn``, 84 registers in all, and ``clk`` clocks
the rest.
In shift mode both run at 10 ns.
The block was timed with 30 ps of setup and 8 ps of hold uncertainty on both
clocks and with derates of 5% on cells and wires.

``clk`` enters on the east edge, at the middle of the code pins, and ``pclk``
on the north edge, beside the resets (see the pin table).
From the pin, each clock runs through the block's clock tree to the
registers.
With a ``BUFx4_ASAP7_75t_L`` driving the pin, the insertion delay is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Range (ps)
     - Registers
     - Run
   * - ``clk``
     - SS
     - 370.5
     - 284.5 to 440.0
     - the top's 7,279
     - ``top-signoff-23``, ``metrics-clock`` in ``make-signoff-12``
   * - ``clk``
     - TT
     - 283.7
     - not measured
     - the top's 7,279
     - ``top-signoff-23``
   * - ``clk``
     - FF
     - 236.6
     - 185.2 to 304.3
     - the top's 7,279
     - ``top-signoff-23``, ``metrics-clock`` in ``make-signoff-12``
   * - ``clk``
     - SS
     - 406.0
     - 284.5 to 450.4
     - all 41,807, tiles included
     - ``metrics-clock`` in ``make-signoff-12``
   * - ``clk``
     - FF
     - 261.6
     - 185.2 to 304.3
     - all 41,807, tiles included
     - ``metrics-clock`` in ``make-signoff-12``
   * - ``pclk``
     - SS
     - 163.8
     - 152.4 to 177.6
     - 84
     - ``top-signoff-23``, ``metrics-clock`` in ``make-signoff-12``
   * - ``pclk``
     - TT
     - 124.9
     - not measured
     - 84
     - ``top-signoff-23``
   * - ``pclk``
     - FF
     - 103.0
     - 95.3 to 112.8
     - 84
     - ``top-signoff-23``, ``metrics-clock`` in ``make-signoff-12``

The tiles' registers arrive after the top's mean, with the tile means from
395.5 to 434.5 ps at SS and from 251.8 to 288.8 ps at FF (``metrics-clock``
in ``make-signoff-12``).
At TT only the means were measured (by the sign-off run), and the flat
arrival across the tiles was measured at SS and FF alone.
In ``func`` the 1,128 ``clk`` registers on port paths lie within 30.8 ps
of the ``clk`` mean at SS, 32.4 ps at TT and 36.6 ps at FF, and the 81
``pclk`` registers within 13.7, 11.5 and 9.8 ps of the ``pclk`` mean
(``top-signoff-23``).
In ``shift``, with the scan ports' registers counted too, the spread is at
most 69.3 ps on ``clk`` and 13.7 ps on ``pclk``, both at SS.

``clk`` and ``pclk`` are asynchronous, and the block needs no phase relation
between them.
For the frequency, the ``pclk`` period must be at least seven ``clk`` periods
(interface, Transfers to the ``clk`` side).
Data crosses between them only through the request and acknowledge handshake
of the register file, with a two-stage synchronizer on the request and
another on the acknowledge.
The configuration and accumulator data that cross are held still by the
sending side until the other side takes them.
``prdata`` and ``pslverr`` come from ``clk``-side registers without a
``pclk`` register, are held until the next access, and are valid when
``pready`` is high.
Because the handshake samples one clock with the other, the length of a
transfer can change by a cycle with the phase of the two clocks (the
interface, section Transfers to the clk side).
The block was timed and signed off with ``clk`` at 1 ns and ``pclk`` at
10 ns in ``func`` and with both at 10 ns in ``shift``, and no other periods
were timed.

The port budgets below count from the mean arrival of the clock at the
block's registers, not from the clock pin.
Drive each copy's ``clk`` pin earlier than the chip registers that exchange
data with it (the interpolator, the comparator and the DAC's input
registers) by the insertion delay in the table, and do the same for ``pclk``
against the APB registers.
The four copies have no path between them, so the block needs no balance
between copies for its timing.
They are one layout, so equal arrival at the four ``clk`` pins gives equal
arrival at their registers apart from on-chip variation.
Balance the four ``clk`` pins as closely as your DAC channels need their codes
aligned.
The latency from sample to code is 8 cycles in each copy and does not depend
on the configuration, so the alignment of the channels follows from the
chip's clock tree and from the cycle in which each copy receives its samples.
``pclk`` needs no balance between copies.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low and asynchronous at the pins.
Each passes a two-stage synchronizer on its clock (``u_reset/u_clk_sync``
and ``u_reset/u_pclk_sync``).
The synchronized ``presetn`` passes a second two-stage synchronizer on
``clk`` (``u_reset/u_cfg_sync``), which resets the ``clk``-side copies of the
configuration and the ``clk`` end of the handshake.
The handshake's synchronizers are ``u_clk_end/u_req_sync`` and
``u_regfile/u_ack_sync``.
The first stages of these five synchronizers are the only flip-flops without
scan.
No ASAP7 scan flop has an asynchronous reset, so all resets in the block are
synchronous, and both clocks must run while their resets are low.

Hold each reset low for at least one rising edge of its clock.
At power-up, hold ``rst_n`` low until ``presetn`` has been low for three
``pclk`` edges and ``clk`` has then made three more edges.
The ``clk`` end of the handshake is reset only from ``presetn``, and before
that reset has arrived it could write one accumulator.
The reset and the request toggle reach the ``clk`` end through separate
synchronizers, so the ``clk`` end stays in reset until its synchronized
request toggle shows the register file's reset value; a toggle from before a
``presetn`` pulse is never taken as a new request or acknowledge.
After ``rst_n`` rises, the first vector taken is the one captured at the
third ``clk`` edge after the rise.
After ``presetn`` rises, the first APB transfer accepted is the one whose
setup phase ends at the third ``pclk`` edge after the rise; an earlier one
ends with ``pslverr`` = 0 and has no effect.
A reset of ``clk`` alone keeps the configuration, and a reset of ``pclk``
alone returns ``CONTROL``, ``MIX`` and ``RTZ`` to 0 and keeps the
accumulators.
The interface, section Resets, gives the reset rules to the cycle.

The four-state reset check (``check-reset-x`` in ``make-signoff-12``) started
the RTL with each flop unknown, released the resets after ``clk`` edge 28 and
``pclk`` edge 3, and found ``code_valid``, ``code``, ``pready``, ``pslverr``
and ``scan_out`` known in reset and in the idle cycles that followed.

Port budgets
------------

An input delay is the time that the chip may take from the clock edge, as the
block's registers see it on average, to the block's input pin.
An output delay is the time that the chip needs after the block's output pin,
up to the next such edge.
A minimum of 0 means that an input must not change before that edge, and that
an output does not change before it.
In the functional mode (``func``) the budgets are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``sample_valid``, ``sample_data``
     - ``clk``
     - 450 and 0
     -
   * - ``error_valid``, ``error_sign``
     - ``clk``
     - 550 and 0
     -
   * - ``code``, ``code_valid``
     - ``clk``
     -
     - 500 and 0
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``,
       ``pprot``
     - ``pclk``
     - 4,000 and 0
     -
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     -
     - 4,000 and 0
   * - ``rst_n``
     - ``clk``
     - 4,000 and 0, no hold check
     -
   * - ``presetn``
     - ``pclk``
     - 4,000 and 0, no hold check
     -
   * - ``scan_in[7:0]``
     - ``clk``
     - 4,000 and 0, hold only
     -
   * - ``scan_out[7:0]``
     - ``clk``
     -
     - 4,000 and 0, hold only
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 4,000 and 0, hold only
     - 4,000 and 0, hold only
   * - ``scan_enable``, ``test_mode``
     - held at 0
     -
     -

The constraints also bound ``rst_n`` and ``presetn`` at 5,000 ps from the
chip's register to the first stage of their synchronizers, and the path from
the ``clk``-side registers to the chip's capture of ``prdata`` and ``pslverr``
at 5,000 ps.
With the 4,000 ps outside, each leaves one ``clk`` period inside the block.

In shift mode (``shift``) both clocks run at 10 ns with ``scan_enable`` and
``test_mode`` at 1.
Each port then has an input or output delay of 4,000 ps at most and 0 at
least on its clock.
The ports on ``clk`` are the samples, the error signs, ``rst_n``, the scan
controls, ``scan_in[7:0]``, the codes and ``scan_out[7:0]``.
The ports on ``pclk`` are the APB ports, ``presetn``, ``scan_in[8]`` and
``scan_out[8]``.

In both modes each input, the clocks included, is driven by a
``BUFx4_ASAP7_75t_L``, each output drives 10 fF, and all pins are held to a
transition of 320 ps.
No port meets logic without a buffer between.
With these budgets, and timed with the tiles' Liberty views, the block's
worst slacks over both modes in ``top-signoff-23`` are 13.1 ps of setup at
SS and 11.2 ps of hold at FF.
Of that run's port paths, the outputs meet setup by 122.3 ps at SS and hold
by 48.4 ps at FF in ``func`` (both on ``code``).
Timed flat, with the tiles' netlists and extracted parasitics, the worst
slacks are the same 13.1 ps of setup at SS and 5.5 ps of hold at FF, the
latter on a path inside a tile (``metrics-flat-timing`` in
``make-signoff-12``).

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are the
straps of an M9 mesh over the whole outline.
The grid of ``top-final-16`` is:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the cell rows
     - 0.018
     - 0.54
   * - M6
     - straps over the tiles, onto the tiles' M5 supply pins
     - 0.288
     - 5.4
   * - M7
     - vertical straps
     - 0.544
     - 10.8
   * - M8
     - horizontal mesh
     - 1.6
     - 20.0
   * - M9
     - vertical mesh and supply pins
     - 1.6
     - 20.0

On M8 and M9, a ``VDD`` strap and a ``VSS`` strap lie 10 um apart in each
20 um.
The ``VDD`` pins are 15 M9 straps with centres at x = 16.08 to 296.08 um,
and the ``VSS`` pins 16 straps at x = 6.08 to 306.08 um, each running from
y = 1.071 to 357.489 um (``build/top/6_final.def`` of ``top-final-16``).

The block is fed from bumps over it, with a 16 um pad every 50 um on each
rail and the two rails in a checkerboard.
Because the straps of a rail stand 20 um apart and a pad can miss one, each
bump feeds the nearest strap of its rail, at the bump's height and 6 um above
and below it.
The drop below was computed with 42 ``VDD`` bumps and 42 ``VSS`` bumps at
these places:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Feed points on M9 (um)
   * - ``VDD``
     - x = 25, 75, 125, 175, 225 and 275, y = 25 to 325 in steps of 50
     - x = 16.08, 76.08, 116.08, 176.08, 216.08 and 276.08, at the bump's y
       and 6 um above and below it, 126 points
   * - ``VSS``
     - x = 50, 100, 150, 200, 250 and 300, y = 50 to 350 in steps of 50
     - x = 46.08, 106.08, 146.08, 206.08, 246.08 and 306.08, at the bump's y
       and 6 um above and below it, 126 points

The specification allows a static drop of 3% on each rail and shares it as
2.5% in the top's grid and 0.5% inside each tile.
The drop is computed with ideal supplies at the feed points, so whatever drops
ahead of the bumps (package, bumps and the chip's redistribution) is outside
these figures and is yours to budget.
If your bump map feeds the straps elsewhere, compute the drop again.

.. list-table::
   :header-rows: 1

   * - Grid
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - top
     - 2.5%
     - 2.12% (14.8 mV)
     - 2.01% (14.0 mV)
     - ``top-signoff-23``
   * - tile
     - 0.5%
     - 0.40% (2.8 mV)
     - 0.34% (2.4 mV)
     - ``tile-signoff-22``

Added rail by rail, the worst drops of the two levels come to 2.52% on
``VDD`` and 2.34% on ``VSS``, within the 3%.
No run computed the drop through both grids at once; the tile's drop was
computed with ideal supplies on its 16 M5 pin shapes of each rail.

The table gives the power of one copy at TT.

.. list-table::
   :header-rows: 1

   * - Case
     - Power
     - Run
   * - the whole bench run ``workload`` (3,404.9 ns), each tile counted with
       the 7.537 mW of the tile's sign-off run ``tile-signoff-22``
     - 152.4 mW
     - ``top-signoff-23``
   * - full load, with a valid vector in each pipeline stage
     - 200.02 mW
     - ``metrics-idle-power`` in ``make-signoff-12``
   * - idle
     - 5.88 mW
     - ``metrics-idle-power`` in ``make-signoff-12``

The next section gives how the last two were measured.
Power at SS and FF was not measured, and neither was the drop under
switching (dynamic IR drop).

Idle power
----------

Idle means that samples are invalid, adaptation is frozen and the clocks are
running (the interface, section Idle).
In idle the root clock gates close and each code pair is (0, 0).
The specification limits idle power to 15% of full load, and the block draws
2.94% (``metrics-idle-power`` in ``make-signoff-12``, on ``top-final-16``
and the tile of ``tile-final-12``).

.. list-table::
   :header-rows: 1

   * - Window
     - Time in the run (ns)
     - Total (mW)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Tiles (mW)
     - Top's own (mW)
   * - full load
     - 105 to 2,494
     - 200.02
     - 125.14
     - 73.92
     - 0.96
     - 156.80
     - 43.22
   * - idle
     - 2,665 to 3,355
     - 5.88
     - 3.33
     - 1.09
     - 1.46
     - 3.05
     - 2.82

Both windows come from one gate-level run of the bench's ``workload``
scenario, with ``clk`` at 1 ns and ``pclk`` at 10 ns throughout and
``scan_enable`` and ``test_mode`` at 0.
After both resets, an APB write sets adaptation on with ``STEP`` at 5 and
``DELAY`` at 12, and ``MIX`` and ``RTZ`` stay at 0.
For the next 2,400 cycles each sample vector and each error vector is valid.
The samples are random over the whole 16-bit range, 5% of them at full scale
or zero, and the error signs are random.
The full-load window starts 10 cycles after the first of these cycles and ends
at the last.
A second APB write then freezes adaptation, and from then on the samples and
errors are invalid and zero.
The run waits for that write to end and then for 120 cycles, which cover the
sequencer's last pass over the 80 table entries, and checks that the tables
equal the accumulators.
The idle window then covers 690 cycles with no APB traffic.

The activity comes from a simulation of the final netlists, not from the RTL.
``make metrics-idle-power`` writes the netlists of both final databases
without tap, filler and decap cells and builds a Verilator bench on them, with
cell models taken from the kit's TT libraries.
It runs the workload to its end, which the bench checks code by code, and
then runs once to each window edge while recording activity from time 0.
The activity of a window is the difference between the records at its two
edges.
The power is then computed in OpenSTA with the kit's TT libraries, the top's
extracted parasitics, the tile's extracted parasitics on each of the 16 tile
instances, and the functional constraints with the clock trees as built.
All 1,081,527 cell pins carry simulated activity in both windows.

These were not measured:

* power at SS or FF, leakage included, since the power is computed at TT
  alone
* glitch power, since the simulation has no delays
* the drop under switching, since only the static drop was computed
* power in shift mode, with APB traffic in idle, with ``MIX`` or ``RTZ``
  set, or at a load between full and idle
* any workload other than this one, with its one random seed

Scan
----

Each copy has nine scan chains, and all of them shift on the rising edge.
Chains 0 to 7 shift on ``clk``.
Each runs from its ``scan_in`` through the two chains of each of two tiles
(1,079 flops each) and then through 909 or 910 of the top's flops to its
``scan_out``.
Chain 8 shifts on ``pclk``, holds the 82 ``pclk`` flops, and drives
``scan_out[8]`` through a buffer.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0, 2, 4, 6
     - ``clk``
     - 5,225, of which 909 are the top's
   * - 1, 3, 5, 7
     - ``clk``
     - 5,226, of which 910 are the top's
   * - 8
     - ``pclk``
     - 82

The 41,886 flops on the chains, 7,276 of the top's on the ``clk`` chains
and its 82 ``pclk`` flops on chain 8 among them, are all the flip-flops of
the block but the first stages of the five synchronizers.
``scan_enable`` selects shift and holds the clock gates open, and
``test_mode`` reaches the tiles, whose logic does not use it.
Hold both at 1 to shift and at 0 in functional operation.
The shift clock period is 10 ns on both clocks.
Each chain stays in one clock domain, so ``clk`` and ``pclk`` need no phase
relation in shift either.
The shift check (``check-scan-shift`` in ``make-signoff-12``) shifted a random
pattern of 5,323 bits through all nine chains at once on the routed
netlists, with the functional inputs held at 0 (the resets included), and
compared all 47,907 bits that came out.
Test patterns and their fault coverage were not produced.

Four copies on the chip
-----------------------

The copies share no signal and no supply connection with each other, and the
chip must wire each copy in full:

* ``clk`` and ``pclk``, balanced as described under Clocks
* ``rst_n`` and ``presetn``, in the power-up order of Resets
* 42 ``VDD`` and 42 ``VSS`` bumps over its outline
* nine scan chains with ``scan_enable`` and ``test_mode``
* an APB slave port, selected by a ``psel`` of its own over a 4 KB window of
  addresses (``paddr`` is 12 bits), whose ``prdata``, ``pready`` and
  ``pslverr`` the chip's APB interconnect must select
* the sample, error and code ports, to the copy's interpolator output,
  comparator and DAC channel

No register is shared, so software must program each copy separately.

Views
-----

``make handoff`` collects the views of both levels into
``build/handoff/dcg`` and ``build/handoff/dcg_tile`` and writes a manifest
that lists the files.
The exact file names are those of the manifest.

.. list-table::
   :header-rows: 1

   * - Files
     - View
     - Use
   * - ``*.gds``
     - layout, the top's with the tiles' layout merged in
     - the chip's GDS merge
   * - ``*.lef``
     - abstract with the outline and the signal and supply pins
     - placement and chip routing
   * - ``*_ss_late.lib``, ``*_ss_early.lib``, and the same at TT and FF
     - timing models at the SS, TT and FF corners: the late model gives each
       output its latest arrival and grows each input's setup check by what
       the on-chip variation derates take from it, the early model gives each
       output its earliest arrival and grows each hold check the same way
     - the chip's timing, with the block as one cell: read the late model
       with ``read_liberty -max`` and the early one with ``-min``; the chip's
       derates scale their arcs as any cell's, and their checks already
       carry what the derates take inside the block
   * - ``*.notes``
     - the port checks that the models do not represent (paths that end at a
       ``set_max_delay``)
     - time those checks on the netlist and the SPEF
   * - ``*.v``, without physical cells
     - gate netlist of the logic cells
     - gate-level simulation, equivalence and power
   * - ``*.v``, with physical cells
     - gate netlist that also lists the tap, filler and decap cells
     - LVS and physical checks
   * - ``*.spef``
     - extracted parasitics
     - flat timing and power, the tile's on each of the 16 instances
   * - ``*.func.sdc``, ``*.shift.sdc``
     - constraints of the two modes (the top's also read ``dcg.clocks.sdc``)
     - the block's timing, and the budgets at its ports

The kit has one set of RC rules, which serves the slow and the fast corner,
so there is one extraction and one SPEF file for each level.
The constraints take their clock reference from the sign-off tool's
``/opt/signoff/sdc.tcl``, which must be present where they are read.
The figures in this guide are those of ``make-signoff-12``, and views made
from another build must be read with that build's runs.

``make handoff`` builds the views of both levels.
Its pin check and its model check passed on this pass's build (run
``handoff-8``), with each corner's timing view written in a session of its
own.
The pin check found the 1,221 pins of the block and the 363 of the tile in
their LEF files as in their databases, and on hold at SS and FF every
output group of both levels read within +0.0 ps of flat timing.
On the same views the checks caught 11 of 11 bad inputs
(``make handoff-faults``, run ``handoff-faults-8``).
The views of release 1.0 are those of ``handoff-6``, whose result is given
in the README, section Release 1.0.

On the paths from the tiles into the top the tiles' Liberty views are now
no better than flat timing, since their output delay tables take the load
that the top gives them, without the tile SDC's 40 fF budget on top.

Open items
----------

The block is signed off at both levels by ``make-signoff-12``.
The top's sign-off run ``top-signoff-23`` printed SIGNOFF PASS for ``dcg``
with 29 groups passed, and the tile's run ``tile-signoff-22`` printed
SIGNOFF PASS for ``dcg_tile`` with 27.
The same run's project checks (flat timing, clock arrival, SLVT share,
utilization, idle power, scan shift, the four-state reset and the reset
order of the handshake) ran too, and its closing line reads that every step
passed.
These remain open:

* DRC ran on a sample of windows: on 231 of the block's 1,152 in
  ``top-signoff-23`` and on 36 of the tile's 45 in ``tile-signoff-22``.
  Markers in rules that the sign-off tool sets aside because stock blocks
  break them too were not judged (212,948 markers in 18 rules on the top,
  10,369 in 12 on the tile).
  Seven draws with other seeds (``--seed`` 1 to 7, runs
  ``top-drc16-seed1`` to ``-seed7``) passed on this pass's database too, and
  with ``top-signoff-23`` they covered 673 of the 1,152 windows; the other
  479 were not checked.
  The draws on the release 1.0 database are given in the README, section
  Release 1.0.
* ASAP7 has no device-level LVS deck here, so LVS traced the metal and vias
  to the cells' pins and extracted no devices; the top's LVS traced to the
  tiles' pins, and the inside of the tile was traced in the tile's own run
  (``tile-signoff-22``).
* The post-route ECO's detailed route keeps a violation report of its own
  (``build/top/reports/5_eco_drc.rpt``), apart from sign-off's checks.
  In ``top-eco-12`` that route ended with 0 violations (2,375, 103, 87, 4,
  4 and 0 over its six iterations), and the grid-via stage after it found no
  marker.
* The new clock plan reduced the cells that hold repair inserts but did not
  remove them: 5,096 of the 57,950 cells of the final top
  (``top-final-16``) are ``BUFx2_ASAP7_75t_L`` cells named by hold repair,
  against 9,503 of 63,963 in release 1.0.
