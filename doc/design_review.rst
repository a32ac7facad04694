Design review
=============

The plan was reviewed before any design work by reading it against the
requirements, once by pass through ordinary operation, once through limits
and mode changes, and once through the budgets.
A second reading of the plan added DR-13 to DR-16.
Each row gives the failing case, the fix now in the specification, and the
test or run that covers it.
A run named here is a run of the testbench (``+test=NAME``) or a flow stage,
and the verification page lists what each run checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Mix mask 0x0002 with segment 0 of tap 1 on for x0 = x1 = +20000:
       without the own phase's polarity, phase 0 needs c = -32 and phase 1
       needs c = +32 from one shared coefficient, and the loop drives it away
       from zero on phase 1.
       The error of a return-to-zero phase also entered the regressors.
     - high
     - The tap sum is added with the own phase's polarity ``P``, and a
       regressor whose error phase is a return-to-zero phase is 0.
     - ``masks`` (directed case and the model comparison) and ``converge``
       (adaptation with a mix mask reaches the plant's skew)
   * - DR-2
     - Vector n valid with phase 15 = +20000, vector n+1 invalid,
       c[0][*] = 16: tile 0 at n+1 read n[15] through tap 0 and gave y = 10,
       and its datapath gate then held that code through idle.
     - high
     - A tile whose own sample is invalid drives every pair to (0, 0), and
       the gates follow the tile's own valid.
     - ``bursts``
   * - DR-3
     - Mix mask 0x0002 programmed and ``rst_n`` pulsed: the ``clk``-side
       copies returned to 0 and about 30 vectors used the wrong polarity.
     - high
     - The ``clk``-side configuration and the ``clk`` end of the handshake
       are reset from ``presetn``, synchronized into ``clk``.
     - ``reset_clk``
   * - DR-4
     - In idle, software enables adaptation, but the ``clk`` end sat behind
       a gate that only adaptation opens, so ``pready`` stayed low.
     - high
     - The ``clk`` end and the configuration copies run on the free clock,
       and an accumulator access opens the accumulators' gate.
     - ``apb`` (every register and accumulator written and read in idle)
   * - DR-5
     - One feed point a rail every 50 um on M9 read 2.7% at 1.6 W/mm2, which
       leaves the tile no share of the 3% limit.
     - high
     - Feed points on each rail's M9 straps under a 16 um pad every 50 um,
       a full M8 and M9 mesh, and the limit shared as 0.5% for the tile and
       2.5% for the top.
     - ``ir`` check of the sign-off run at both levels, on the routed
       databases: tile 0.30% (run ``tile-signoff-1``); top VDD 2.41% and VSS
       4.33% against 2.5% (run ``top-signoff-1``). The top's worst drop lies
       in a channel row under the halo of the tiles' grid, whose rails get
       stacks only in the vertical channels and strips. The second pass gives
       those rows stacks: top VDD 2.45% (worst in the strip at the right
       edge) and VSS 2.02%, both under 2.5% (run ``top-signoff-2``); the
       third pass, built by ``make signoff``, reads VDD 2.03% and VSS 2.03%
       (run ``top-signoff-6``), the fifth VDD 2.20% and VSS 2.35% (run
       ``top-signoff-10``), and the release pass VDD 2.14% and VSS 2.35%,
       tile 0.40% and 0.34% (runs ``top-signoff-14``, ``tile-signoff-13``
       in ``make-signoff-6``); make-signoff-11 reads VDD 2.12% and VSS
       2.13%, tile 0.40% and 0.34% (``top-signoff-20``,
       ``tile-signoff-19``), and make-signoff-12 VDD 2.12% and VSS 2.01%,
       tile 0.40% and 0.34% (``top-signoff-23``, ``tile-signoff-22``)
   * - DR-6
     - A 96 x 48 um tile at 58% leaves 2,673 um2, and the routed tile would
       land at 64 to 74%.
     - high
     - The tile's core is sized from the scan-inserted area and the expected
       growth, and corrected once after the first routed run.
     - the floorplan stage's derivation and the placement check; routed
       tile at 53.0% of its core (run ``tile-route-1``), 5 points under the
       target, because the tile grew 4.3% from placement against the 15%
       allowed; the corrected core routes at 58.4% (run ``tile-route-58``,
       rebuilt in ``tile-final-2`` with the same figures and signed off in
       ``tile-signoff-5``), and the second top pass is built on it; with the
       output drivers of the fourth pass the tile routes at 58.6%
       (``tile-final-5``, rebuilt as ``tile-final-6`` in ``make-signoff-5``
       and as ``tile-final-7`` in ``make-signoff-6``, the release pass, and
       as ``tile-final-11`` in ``make-signoff-11`` and ``tile-final-12``
       in ``make-signoff-12``)
   * - DR-7
     - Tap 0 of phase 0 needs phase 15 of vector n-1, which the bank had
       overwritten.
     - medium
     - The bank also keeps phase 15 of the vector before the previous one,
       with its valid and masks.
     - ``workload`` (phase 0's first tap reads a sample unlike every other in
       its window)
   * - DR-8
     - x = +1 with c[t][15] = 100 added nothing, because the binary group was
       weighted by its value.
     - medium
     - The binary group is on when ``m[10:0]`` is not zero and adds its
       coefficient in full.
     - ``bursts`` (magnitudes 1 to 3 with binary-group coefficients)
   * - DR-9
     - Adaptation disabled at cycle 1,000 and enabled at 5,000 with D = 31
       and STEP = 7 paired old samples with new errors for 31 cycles.
     - medium
     - Each vector carries its adaptation bit, a vector with ``A = 0``
       clears the history, and only valid regressors reach the accumulators.
     - ``freeze`` (D = 0 and 31, every accumulator read back)
   * - DR-10
     - ``rst_n`` rising between two edges lost the vectors at the next two
       edges, against a rule that ignored the synchronizer.
     - medium
     - The first vector taken is the one captured at the third edge after the
       rise, and an accumulator access during a ``clk`` reset ends with an
       error.
     - ``reset_clk`` and ``reset_apb`` (accesses in the first cycle after
       each reset)
   * - DR-11
     - Activity flops kept early beside each root gate capture tile inputs
       about 150 ps ahead of the mean, against a window of 50 ps.
     - medium
     - The activity flops are clocked at the leaves.
     - ``clocks`` check of the sign-off run on the tile (10 of 10 items
       pass, run ``tile-signoff-1``); the 373 port registers lie within
       12.3 ps of the mean arrival at SS and 9.2 ps at FF after the tree (run
       ``tile-route-1``), and within 6.5 ps at SS and 7.3 ps at FF on
       ``tile-final-6`` (the clock metrics of ``make-signoff-5``); the same on
       ``tile-final-7`` in ``make-signoff-6``, the release pass, whose
       ``clocks`` check passes at both levels (``tile-signoff-13``,
       ``top-signoff-14``), and again in ``make-signoff-11``
       (``tile-signoff-19``, ``top-signoff-20``) and ``make-signoff-12``
       (``tile-signoff-22``, ``top-signoff-23``)
   * - DR-12
     - A sweep that never stops keeps every table clocked in idle, and one
       that stops with the accumulators can leave tables a pass behind.
     - medium
     - After adaptation stops, and after an APB accumulator write, the
       sequencer makes one more pass, each entry read after the last update.
     - ``freeze`` (tables against accumulators after a freeze) and the idle
       power ratio: 1.93% on the routed tile (``metrics-idle-power`` at tile
       level, full window 9.78 mW, idle 0.19 mW); 2.96% on the routed top's
       final netlist and extraction (full window 202.27 mW, idle 6.00 mW at
       TT, ``metrics-idle-power`` on run ``top-final-1``); 2.82% on the second
       pass's (200.62 mW and 5.66 mW, on ``top-final-4``), and 2.82% on the
       third pass's (200.63 mW and 5.66 mW, ``make signoff`` run
       ``make-signoff-2`` on ``top-final-6``), and 2.80% on the fifth
       pass's (201.28 mW and 5.64 mW, ``make-signoff-5`` on
       ``top-final-8``), 2.80% on the release pass's (201.53 mW and
       5.64 mW, ``make-signoff-6`` on ``top-final-10``), 2.86% on
       make-signoff-11's (200.53 mW and 5.74 mW, on ``top-final-15``), and
       2.94% on make-signoff-12's (200.02 mW and 5.88 mW, on
       ``top-final-16``)
   * - DR-13
     - Adaptation runs with D = 20 and STEP = 7 and is disabled. The
       regressor gate closes at once, so no edge clears the history, and the
       held regressors are added again when adaptation resumes.
     - high
     - The clear is carried by the vector with ``A = 0``, and the regressor
       gate stays open until the history is clear and a zero regressor has
       left the tile.
     - ``freeze`` (disable, accumulator writes, enable, every accumulator
       read back)
   * - DR-14
     - An accumulator access already accepted by the ``clk`` end when a
       ``clk`` reset begins waited for a completion that the reset had
       cleared, so ``pready`` stayed low.
     - high
     - The ``clk`` end carries out every access itself at one edge and judges
       it against the reset as it stands then, so a pending access ends with
       ``pslverr``.
     - ``reset_clk`` (accesses acting at the first edge of the top's reset and
       at the edge before it)
   * - DR-15
     - A mask bit changed in traffic reached stages of one vector at
       different times, and the history held only the sample.
     - medium
     - The masks are sampled with each vector and travel with it through the
       correction, the encoder and the history.
     - ``masks`` (a mix bit cleared in traffic)
   * - DR-16
     - A ``presetn`` pulse of one ``pclk`` edge left the ``clk``-side copy
       written from a request that the ``pclk`` side then reset.
     - medium
     - The ``clk`` side is reset from the ``pclk`` side's synchronized reset,
       and enters reset before the ``pclk`` registers leave it, given a
       ``pclk`` period of at least seven ``clk`` periods.
       The reset and the request toggle reach the ``clk`` end through
       separate synchronizers, so the ``clk`` end leaves reset only once its
       synchronized toggle shows the register file's reset value, and a
       toggle from before the pulse is never taken as a new request.
     - ``reset_apb`` (a short pulse while a write is pending);
       ``check-reset-order`` (a one-edge pulse after an accumulator write,
       with the request toggle delayed by 0 to 900 ps and the synchronized
       reset by 0 or 600 ps on their way into ``clk``)
