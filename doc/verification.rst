Narcissus-DCG verification
==========================

The top level is verified against a reference model written from the
interface specification (Narcissus-DCG interface).
The model (``model/dcg_model.py``) is a cycle simulation of the stage
registers of both pipelines, the ``pclk`` register file and the request and
acknowledge handshake, with both levels' resets.
It runs at ``TAPS`` 3, 4 and 5.
Scenario scripts in ``tests/cases/`` drive the model cycle by cycle and write
the stimulus and the expected outputs as vector files.
The testbench (``tb/dcg_tb.sv``, top module ``dcg_tb``) replays a run on
``dcg``, compares every code bit and ``code_valid`` in every cycle, and checks
the end cycle, ``prdata`` and ``pslverr`` of every APB transfer.

Each time the vectors are written, the model's run is also compared with a
second evaluation (``model/crosscheck.py``) that applies the interface rules
directly to the presented inputs: the window and mask rules for every code,
the history rule for every regressor, the refresh rule for every table entry,
and the handshake timing for every transfer.

Clock phase
-----------

The model and the bench use one fixed phase, so that no ``clk`` edge meets a
``pclk`` edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Rising edges
     - High time
   * - ``clk``
     - edge ``k`` at ``1000 k`` ps (``k`` from 1)
     - 500 ps
   * - ``pclk``
     - edge ``m`` at ``10000 m + 4300`` ps (``m`` from 0)
     - 5000 ps

The inputs of each domain, ``rst_n`` and ``presetn`` included, change 200 ps
after a rising edge of their own clock.
Outputs are sampled 100 ps before a rising edge.
The bench takes the ``clk`` period from the ``+period_ns`` plusarg and stops
with ``BENCH FAIL`` when it is not 1.0, because the expected data assume 1 ns.

With this phase a transfer through the handshake always takes four ``pclk``
cycles, and the ``clk`` side acts at edge ``10 P1 + 8``, where ``P1`` is the
``pclk`` edge that ends the setup phase.
The scenarios use this to place an access at an exact ``clk`` edge.

Every run holds ``presetn`` low at ``pclk`` edges 0 to 2 and ``rst_n`` low at
``clk`` edges 1 to 50, so that the ``clk``-side configuration has left its own
reset before ``rst_n`` rises.
Outputs are judged from ``clk`` cycle 3, the first cycle in which the top is
in reset.
No output is judged before that, because the state is undefined until then.

Test plan
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles at ``TAPS`` 5
     - What it covers
     - Findings and interface rows
   * - ``workload``
     - 3,405
     - 2,400 cycles with a valid vector and a valid error vector every cycle
       and adaptation running, then 700 idle cycles with adaptation frozen.
       Prints the figures below.
       Phase 0's first tap reads a sample that differs from every other in its
       window.
     - DR-7, tap-table write in the cycle of the read
   * - ``reset_clk``
     - 2,925
     - ``rst_n`` alone in mid-traffic, low for six edges, for one edge, for
       128 edges and three times for four edges, with mix mask 0x0002 and the
       other fields non-default.
       The vectors at the second and third edge after the rise.
       Accumulator accesses acting at the first edge of the top's reset and
       at the edge before it, and at the first edge out of reset.
       A reset of four edges while errors pair with samples 31 cycles old, so
       that a history kept through the reset would pair samples from before
       it (this case answers a mutant that had survived).
       A one-edge reset while idle, with the accumulators' gate closed, after
       which the accumulators read 0.
     - DR-3, DR-10, configuration write during a ``clk`` reset, accumulator
       access during a ``clk`` reset, accumulator access pending when a
       ``clk`` reset begins
   * - ``reset_apb``
     - 2,785
     - ``presetn`` alone in mid-traffic, then transfers from the third
       ``pclk`` edge after the rise, which read the configuration as 0 and the
       accumulators as kept.
       One-edge ``presetn`` pulses while a configuration write is pending.
     - DR-10
   * - ``bursts``
     - 2,544
     - Isolated valid vectors and bursts after idle of every length, with
       every code checked during and after idle.
       A valid vector with phase 15 at +20000 followed by an invalid one, with
       ``c[0][*]`` at 16.
       Magnitudes with ``m[10:0]`` from 1 to 3 against non-zero binary-group
       coefficients.
     - DR-2, DR-8
   * - ``masks``
     - 4,235
     - Mix mask 0x0002 with ``c[1][0]`` alone, for ``x0 = x1 = +20000``.
       Random mix and return-to-zero masks written during traffic, with and
       without adaptation.
       A ``MIX`` bit cleared while adaptation runs.
       Corrected samples clipped at both ends, -32768 included, and
       accumulators saturated at both ends.
     - DR-1, mask or ``CONTROL`` write during traffic
   * - ``converge``
     - 3,515
     - Adaptation with mix mask 0x0102 in a closed loop.
       A plant with a fixed skew per tap and segment turns the model's own
       codes into the error signs, and phase 9, a return-to-zero phase, gets
       random error signs.
       The scenario requires the output error to fall to a third and the
       coefficients to approach the cancelling values.
     - DR-1
   * - ``freeze``
     - 9,045
     - Adaptation frozen and resumed with ``DELAY`` at 31 and at 0, with no
       accumulator moving before the first error that pairs with a new sample.
       With ``DELAY`` 20 and ``STEP`` 7, every accumulator written with -1
       while frozen.
       After the last freeze every accumulator is read back while the codes
       use the tables.
     - DR-9, DR-12, refresh of an entry that APB has just written
   * - ``history``
     - 2,105
     - ``DELAY`` at 31, with every phase's sample lighting segment 0 and
       every error sign negative, so that a stale pair in any tile gives a
       non-zero regressor on segment 0 of every tap.
       Adaptation off for one transfer and on again, and ``rst_n`` low for one
       edge and for three edges while adaptation runs, each time with every
       tile's history full.
       After each, ``acc[t][0]`` of every tap is read, the first read acting at
       or just before the edge of the first update, where it must still hold
       the frozen value or 0.
       Sixteen accumulators, one of every segment, read back after a final
       freeze.
     - DR-9, DR-13
   * - ``apb``
     - 9,005
     - Every register with byte strobes and reserved bits, the error responses
       (unaligned addresses among them) and back-to-back transfers, all while
       idle.
       Every accumulator written with its own value and read back, and
       adaptation enabled, while idle.
       With every update non-zero, an accumulator write and an accumulator
       read at the edge of an update, and an entry written by APB at the edge
       at which the refresh issues it and at the edge before.
     - DR-4, APB write and APB read at the edge of an update, refresh of an
       entry that APB has just written

Two APB transfers can never meet, since APB allows one at a time.
DR-5, DR-6 and DR-11 concern the layout and are covered by the sign-off checks.

The ``workload`` run prints these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``samples_per_cycle``
     - 16 times the vectors that leave with ``code_valid``, over the cycles
       from the first of them to the last, both counted
   * - ``latency_cycles``
     - cycles from a vector's presentation to its code, measured on every
       vector; the run fails when it varies
   * - ``full_start_ns``, ``full_end_ns``
     - the window in which every pipeline stage holds a valid vector
   * - ``idle_start_ns``, ``idle_end_ns``
     - the window after the last refresh pass, with samples invalid,
       adaptation frozen and the clock running

Readings of the specification
-----------------------------

After a one-edge ``rst_n`` pulse the top is in reset at edge ``r + 2`` only
and the tiles at edge ``r + 3`` only.
The model then lets the top take the tiles' output registers as they stand at
``r + 3``, so one vector's code can appear in cycle ``r + 3``.
That vector's regressors change no accumulator, because the top's reset has
cleared its ``A``.

Not covered by the bench: scan shift, the clock gates' effect on power, a
``clk`` period other than 1 ns, and ``clk`` and ``pclk`` edges closer than
300 ps.

Mutants
-------

The sign-off tool's mutant check runs at both levels in CI and passes its
bars.
Its survivors were answered with sharper scenarios where an output could
show them (random accumulator values read back, -1 in every accumulator, a
one-edge reset while idle, random return-to-zero masks during adaptation).
These survivors remain, and no test reaches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output shows it
   * - an activity flop or a clock gate's test enable stuck open
       (``dcg_tile_clocking``, ``dcg_clock_gate``)
     - a gate held open changes only power
   * - the reset of an activity flop lost (``dcg_tile_clocking``)
     - the flop then opens its gate a cycle longer after a reset, which
       changes only power
   * - ``read_sel`` loaded in every cycle instead of the setup phase
       (``dcg_regfile``)
     - APB holds ``paddr`` stable through a transfer, so the value is the same
   * - the enable of ``req_write`` (``dcg_regfile``)
     - the register is read only while a request is pending, when its value
       is the same either way

The clear of the regressor's history valids, lost in one tile
(``dcg_regressor``, drawn in the top's sign-off run ``top-signoff-1``),
changes no output.
The reduction adds a sum only when all 16 tiles flag a valid regressor
(``in_valid`` in ``dcg_reduction``), and the other 15 tiles flag every stale
pair as invalid, so the one tile's stale regressors are dropped with the sum.
The top therefore asserts in every ``clk`` cycle out of reset that the 16
tiles' ``regr_valid`` bits are all 0 or all 1 (``dcg``), and a failed
assertion fails a bench run.
The assertion starts once ``rst_n`` has been low at two ``clk`` edges in a
row, which flushes the reset synchronizer.
Its first form (commit ``7b8e40f``) checked from the first edge at which
``clk_rst_n`` read high, and the tile's sign-off run ``tile-signoff-4``
failed gate simulation with it: from each of the three random starts,
``clk_rst_n`` and the tiles' valids held power-up values at the first edge,
and the assertion failed there, before the reset had acted (from all ones it
passed).
With the start condition, the tile's gate simulation passes all 18 runs
(``signoff run signoff/dcg_tile.toml --only gatesim,bench,design``).

The ``history`` run was written for this mutant.
Its freeze and its resets leave stale samples in every tile's history while
the first errors after them arrive, so a loss of the clear in all tiles
changes the accumulators.
The mutant was also reproduced by hand in a copy of the RTL outside the
design files, in two forms (valids that keep shifting and valids that hold),
and the bench was built on that copy:

.. list-table::
   :header-rows: 1

   * - Copy of the RTL
     - ``history``
     - ``freeze``
     - ``reset_clk``
   * - clear lost in tile 5 (either form) or tile 0 (shifting), without the assertion
     - pass
     - pass
     - pass
   * - clear lost in all 16 tiles, either form, without the assertion
     - fail
     - fail
     - fail
   * - clear lost in tile 5 (either form) or tile 0 (shifting), with the assertion
     - fail (assertion)
     - fail (assertion)
     - fail (assertion)

The last row was taken again with the assertion's start condition, for the
shifting form in tile 5 only: ``history``, ``freeze`` and ``reset_clk`` fail
on the assertion and ``workload`` passes.
The holding form and tile 0 were not run again.

The sign-off tool's mutant check mutates the synthesized netlist, from which
synthesis removes the assertion, so that check cannot see it.
The second top pass's sign-off run (``top-signoff-2``) drew the mutant in
tile 14 (survivor 98: ``'!rst_n || !adapt'`` stuck at 0 as the condition of
``history_valid <= '0``) and it survived there, with the assertion and the
``history`` run in the bench. It stays a survivor of that check.
The third pass's sign-off run (``top-signoff-6``) drew it in tile 14 again,
and its other three survivors are in the table above (a clock gate's test
enable stuck open, ``req_write``'s enable and ``read_sel``'s setup
condition in the register file).
The release pass's sign-off runs drew the same survivors: ``top-signoff-14``
the history valids' clear in tile 14 and the three of the register file and
the clock gate above, and ``tile-signoff-13`` an activity flop stuck at 1
(``adapt_seen[0]``) and the reset of two activity flops lost
(``write_seen``, ``valid_seen``), all in the table above.

The top's sign-off runs on the RTL with ``req_clear`` (``top-signoff-22``
to ``top-signoff-25``) drew one more survivor, 92: "bit 0
of a constant inverted in 'if (!rst_n || !req_clear) begin', in the logic of
``u_clk_end.access``", that is ``access`` set rather than cleared while the
``clk`` end is in reset.
Sign-off's bench gives no one-edge ``presetn`` pulse after an accumulator
write, so no output of its runs shows it.
``check-reset-order`` does: a copy of the RTL with that reset value
(``tests/cases/reset/clk_end_access_reset_one.py``) breaks 32 rules over its
8 cases at 10 ns, the ``clk`` end acting 11 or 12 times after the pulse
with no new request and rewriting ``ACC[5]`` with the last written value.
``check-reset-order-faults`` runs that copy in CI.
The mutant stays a survivor of sign-off's own check.

Vector files
------------

``make vectors`` writes five files for each run into ``tb/vectors/``.
Each starts with a comment line that names the command that wrote it, and the
bench reads each with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - One word for each
     - Fields
   * - ``RUN.meta.hex``
     - item, 32 bits
     - ``TAPS``, ``clk`` cycles, ``pclk`` cycles, transfers, first judged
       cycle, figures flag, full-load start and end, idle start and end (the
       last four as ``clk`` cycles)
   * - ``RUN.clk.hex``
     - ``clk`` cycle, 275 bits
     - ``sample_data`` [255:0], ``error_sign`` [271:256], ``error_valid``
       [272], ``sample_valid`` [273], ``rst_n`` [274]
   * - ``RUN.code.hex``
     - ``clk`` cycle, 834 bits
     - expected ``code`` [831:0], expected ``code_valid`` [832], judged [833]
   * - ``RUN.pclk.hex``
     - ``pclk`` cycle, 4 bits
     - ``presetn`` [0]
   * - ``RUN.apb.hex``
     - transfer, 136 bits
     - ``pwdata`` [31:0], expected ``prdata`` [63:32], ``paddr`` [75:64],
       ``pstrb`` [79:76], ``pprot`` [82:80], ``pwrite`` [83], expected
       ``pslverr`` [84], ``prdata`` judged [85], response judged [86], setup
       cycle [103:88], expected cycle with ``pready`` [119:104], cycle in
       which the master abandons it [135:120] (0xFFFF for never)

The APB master in the bench starts each transfer in its setup cycle or, if the
previous one ends later, right after it.
It then waits for ``pready`` for at most 64 ``pclk`` cycles.

Running
-------

``make vectors`` runs every scenario on the model at the ``TAPS`` of
``dcg_pkg`` and writes ``tb/vectors/``.
``make bench`` builds the bench with Verilator in ``build/verif/obj`` and runs
every run, with each run's log in ``build/verif/RUN.log``.
``make model-taps`` runs every scenario at ``TAPS`` 3, 4 and 5 and writes the
vectors into ``build/verif/tapsN/``.

To repeat one run from the project root:

.. code-block:: sh

   build/verif/obj/Vdcg_tb +test=freeze +period_ns=1.0

A run prints its progress every 500 cycles and the first eight mismatches in
full, with cycle, bit, cell, phase, leg, expected and actual value.
Its last line is ``BENCH PASS`` or ``BENCH FAIL``.
After ``BENCH FAIL`` the bench also raises ``$error`` at the end of the
simulation.

For your own simulations with the clock gates, ``tb/cells/ICGx1_ASAP7_75t_L.v``
models the kit's gate.
The sign-off tool brings its own cell models, so this file is not part of the
design files.

Project checks after layout
---------------------------

These checks cover what the sign-off tool does not measure.
Each one fails when it cannot run, and each has a target that runs it on bad
inputs and passes only when every one of them is caught.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Bad inputs (target)
   * - ``check-scan-shift``
     - writes both netlists from the routed databases, traces every chain
       from its ``scan_in`` port (tile chains inside the top's), and shifts a
       random pattern longer than the longest chain through all chains at
       once in Verilator, in shift mode, comparing every bit
     - a cut chain, a flop left off its chain, a flop clocked on the wrong
       edge, a netlist line the parser does not know
       (``check-scan-shift-faults``)
   * - ``check-reset-x``
     - runs the RTL in Icarus with every flop unknown, applies the power-up
       reset sequence and checks that ``code_valid``, ``code``, ``pready``,
       ``pslverr`` and ``scan_out`` are known in reset and for the following
       idle cycles
     - the error flag of the register file without its reset
       (``check-reset-x-faults``, in CI)
   * - ``check-reset-order``
     - runs the RTL in Icarus with a bench that stands in for the first
       stages of ``u_clk_end/u_req_sync`` and ``u_reset/u_cfg_sync``, so that
       the request toggle and the synchronized ``presetn`` reach ``clk``
       with delays of their own (0, 300, 600 and 900 ps, and 0 or 600 ps),
       at the rated ``pclk`` period of 10 ns and at the shortest allowed,
       7 ns.
       In each of the 8 cases of each period it writes ``MIX``, ``CONTROL`` (``ADAPT`` 1,
       ``STEP`` 7) and ``ACC[5]``, adapts for 60 cycles, idles, gives a
       one-edge ``presetn`` pulse and reads ``ACC[5]``: the ``clk`` end must
       not act without a request, the accumulator must keep what adaptation
       learned, and the read must return it
     - the ``clk`` end without its wait for the toggle's reset value, the
       RTL before commit ``04cff61``, and the ``clk`` end with ``access``
       set in reset (sign-off's survivor 92), each at 10 ns
       (``check-reset-order-faults``, in CI, which runs the clean RTL at
       10 ns beside them)
   * - ``metrics-flat-timing``
     - times both netlists flat in OpenSTA with the top's extraction and the
       tile's once per instance, each corner in its own session, in both
       modes
     - a missing extraction, one of the wrong design, an unannotated tile
       (``metrics-faults``)
   * - ``metrics-clock``
     - reports insertion delay and skew of the tile alone, of the top's
       registers, of every tile instance in the flat chip, and between the
       top's and the tiles' port registers
     - a constraint that matches nothing, missing views
   * - ``metrics-slvt``, ``metrics-utilization``
     - SLVT share of each level and of the flat chip (limit 32%), and
       utilization of the routed tile (target 58%)
     - a database without cells, a truncated database, a top without tiles
   * - ``metrics-idle-power``
     - simulates the workload on the netlists, takes the activity of the
       full-load and idle windows, and reports power at TT on the extracted
       parasitics and their ratio (limit 15%)
     - a bench log without the idle window, activity of another design, no
       activity, missing parasitics, a time-out
       (``metrics-idle-power-faults``)

Known gaps in these checks:

* The scan check takes its expected output from the chain that it traces in
  the same netlist, so two flops swapped within a chain still pass.
* Verilator is two-state, so the scan check cannot see unknown values.
* Sign-off's bench cannot reach inside the design, so none of its runs shows
  what ``req_clear`` in the ``clk`` end does: a mutant that holds it at 1
  (the RTL before commit ``04cff61``) would survive sign-off's mutant check,
  and only ``check-reset-order`` catches it.
  The same holds for survivor 92 of the top's sign-off runs (Mutants).
* The reset-order check delays the crossings in steps of 300 and 600 ps at
  one phase of ``clk`` against ``pclk`` (``clk`` edges 300 ps after ``pclk``
  edges), and it models a late first stage as a later arrival, not as
  metastability.
* The reset-order check delays neither crossing up to its bound in the
  constraints (2,000 ps into ``clk``, 1,000 ps into ``pclk``), and it does
  not delay the acknowledge into ``u_regfile/u_ack_sync`` at all.
  The limit of seven ``clk`` periods on the ``pclk`` period therefore rests on
  its derivation from those bounds (plan, Clocks and resets), not on a run.
* The scan check's bad inputs damage the tile's netlist only, because each
  build of the top takes about four minutes.
* Flat timing reads the top's constraints, whose port budgets count from the
  mean arrival of every register of the flat chip, the tiles' included. The
  sign-off tool leaves the tiles out, so the budgets differ: by a few ps in
  the release, where the top's mean lay within 4 ps of the flat one, but by
  36 ps at FF with the hub fed early (``top-final-hub5``), where flat timing
  read +5.5 ps of hold on the sample inputs and sign-off -5.6 ps.
* The activity for the idle power ratio comes from a simulation without
  delays, so glitch power is not counted.
