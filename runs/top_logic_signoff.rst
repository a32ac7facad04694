Top sign-off groups on the clock-tree netlist
=============================================

While the top was in detailed routing, the sign-off groups that need only a
netlist were run on the database after the clock tree (``top-cts-1``), from
a scratch copy of the top's configuration whose ``odb`` names
``build/top/4_cts.odb``.
The early run (``--early build/top/4_cts.odb``) passed lock, placement (taps),
exceptions, constrained and sdc.

The first logic run passed size, equiv, rtl, gatesim, macros and levels, and
failed two groups that the configuration had not yet filled in:

.. code-block:: text

   FAIL  structure  fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": pprot[0], pprot[1], pprot[2], pstrb[3], pwdata[20] and 11 more
   FAIL  crossings  fail unlisted/func: 17915 crossings with no [[crossing]] entry: presetn (asynchronous) to u_reset.u_pclk_sync.meta (pclk), ...

The configuration now lists the unused APB bits with their reason (pprot is
ignored, and no register is wider than 20 bits) and gives each crossing its
scheme: the request and acknowledge toggles as synchronizers, the held
request fields and configuration as qualified by the synchronized request,
the resets, and the scan inputs.
The read data and error flag first went in as qualified and failed, since
they reach ``prdata`` and ``pslverr`` without a ``pclk`` register:

.. code-block:: text

   fail qualified/u_clk_end.ack_data: prdata[0] takes u_clk_end.ack_data with no select, enable or clock gate that follows from a listed synchroniser out of clk

They are listed as ``other``, flagged valid by ``pready``, which the ``pclk``
side raises after the synchronized acknowledge; the bench checks every read
against the model.
Structure and crossings then passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
           note: listed with a reason, and not verified: other/u_clk_end.ack_data, other/scan_in

.. list-table::
   :header-rows: 1

   * - Group
     - Result on ``top-cts-1``
   * - size
     - pass (48,857 cells at synthesis, tiles not counted)
   * - equiv, rtl
     - pass, in functional mode; rtl rests 480 of 25,281 points in the
       reduction's sums on 20,000 random cycles
   * - gatesim, macros, levels
     - pass
   * - structure, crossings
     - pass after the entries above

Not run on this netlist: the groups that need routing, extraction or the GDS
(routing, grid, power, ir, drc, lvs, parasitics, slack, clocks,
electrical), and bench, coverage and mutants, which CI runs on the RTL.
