Reset order of the handshake
============================

The case
--------

After an ACC write the request toggle of the register file stays at 1 (an
odd count of handshake transfers).
A ``presetn`` pulse of one ``pclk`` edge resets that toggle to 0 at the same
``pclk`` edge at which the synchronized reset rises again.
The two changes reach the ``clk`` end through separate synchronizers: the
toggle through ``u_clk_end/u_req_sync`` and the reset through
``u_reset/u_cfg_sync``.
When the toggle arrives later than the reset, the ``clk`` end leaves reset
with ``req_sync`` still at 1 against ``req_seen`` at its reset value 0, takes
that as a new request, and then takes the toggle's fall as another one.
The request fields have no reset, so both actions repeat the last ACC write,
and the accumulator loses what adaptation learned since that write.

Run ``reset-order-1``: the bench ``tb/dcg_reset_order_tb.sv`` on the RTL of
``e822e98`` in Icarus, at ``pclk`` 10 ns with ``clk`` edges 300 ps after
``pclk`` edges.
It stands in for the first stages of the two synchronizers, so that the
request toggle (0 to 900 ps in 150 ps steps) and the synchronized
``presetn`` (0 to 600 ps in 300 ps steps) reach ``clk`` with delays of
their own, 21 cases in all.
Each case writes ``MIX`` = 0, ``CONTROL`` = ``ADAPT`` 1 and ``STEP`` 7 and
``ACC[5]`` = 0x00100, runs 60 cycles of random valid samples and error
signs, idles 40 cycles, gives the one-edge pulse and reads ``ACC[5]``.

.. code-block:: text

   FAIL req delay 300 ps, reset delay 0 ps: the clk end acted 2 times after the pulse with no new request
   FAIL req delay 300 ps, reset delay 0 ps: ACC[5] changed from 0xfff00 to 0x00100 after the pulse
   FAIL req delay 300 ps, reset delay 0 ps: ACC[5] read 0x00000100, pslverr 0; expected 0xffffff00, pslverr 0
   ...
   CASES 21 FAILURES 20
   RESET ORDER FAIL

Every case with the reset undelayed and the toggle 300 ps or more late
failed, five cases with four broken rules each.
With the reset delayed as long as the toggle or longer, nothing acted.

The repair
----------

Commit ``04cff61`` adds ``req_clear`` to ``rtl/top/dcg_clk_end.sv``: the
reset clears it, it is set once ``req_sync`` is 0, and the handshake flops
(``req_seen``, ``access``, ``ack``) stay in reset until it is set.
The register file resets the toggle to 0, so a 1 seen before that is always
a level from before the reset.
The interface now requires a ``pclk`` period of at least five ``clk``
periods (Transfers to the ``clk`` side).
At that ratio the ``clk`` end is in reset, with its acknowledge at 0, before
the register file leaves reset, and the toggle's 0 reaches the ``clk`` end
before any new request can, so the wait always ends and neither end takes a
toggle from before the reset as a new one.

Runs on the repaired RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``reset-order-2``
     - the 21 cases above on ``04cff61``
     - 21 of 21 pass, 220 s
   * - ``reset-order-3``
     - ``make check-reset-order`` on ``a729fd7``: 8 cases (toggle 0, 300,
       600 and 900 ps; reset 0 or 600 ps) at ``pclk`` 10 ns and 8 at 5 ns,
       side by side; ``make check-reset-order-faults``
     - both periods pass (79 and 76 s); the clk end without ``req_clear``
       fails 3 of 8 cases with ``the clk end acted 2 times after the pulse
       with no new request``
   * - ``top-bench-fix``
     - ``signoff run --only design,bench,coverage`` on the RTL of
       ``04cff61``
     - all three pass; coverage 322 of 322 lines and 101 of 101 branches
   * - ``top-mutants-fix``
     - ``signoff run --only mutants`` on ``04cff61``
     - passes, 497 s, with the four survivors of the earlier top runs; the
       draw took no mutant in ``req_clear``
