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
