Hand-off views and their checks
===============================

``make handoff`` (mk/handoff.mk) writes the views of both levels from the
final databases and runs two checks: the pins of each LEF against its
database (``handoff-check-pins``), and each level's Liberty pair against
its routed netlist with extracted parasitics, port by port, in ``func`` and
``shift`` at SS and FF (``handoff-check-model``). A model check fails where
the model reads any port's worst slack more than 1.0 ps better than the
design, or has no path where the design has one. ``make handoff-faults``
and ``make handoff-faults-tile`` run each check on bad inputs, which must
fail.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Databases
     - Outcome
   * - ``handoff-1``
     - tile of ``tile-final-5``
     - tile model check fails: hold of ``code[0]`` read 6.9 ps better at SS
       and 3.7 ps at FF
   * - ``handoff-2``
     - tile of ``tile-final-6``
     - the same; moving the delay tables' loads did not change it
   * - ``handoff-3``
     - tile of ``tile-final-6``, after ``7ec8933``
     - tile model check passes, outputs' hold within +1.0 ps at SS and
       +0.5 ps at FF; ``handoff-faults-tile`` catches 6 of 6
   * - ``handoff-4``
     - tile of ``tile-final-6``, top of ``top-final-9`` (the fifth pass
       after its ECO, a scratch build); first run on the top
     - the top's model session stopped (``STA-0231``: ``scan_out[8]``'s
       net carries another name); after that fix the top's model check
       fails on 3,513 port checks, below
   * - ``handoff-5``
     - the same databases, after both fixes below
     - both pin checks and both model checks pass; every output group of
       both levels now reads +0.0 ps against flat timing on hold;
       ``handoff-faults`` catches 11 of 11 bad inputs
   * - ``handoff-6``
     - the release pass, ``make-signoff-6``: ``tile-final-7`` and
       ``top-final-10``, with the scripts of ``e70efa4``
     - ``make handoff`` at 4 threads in 1,171 s: both pin checks pass (363
       and 1,221 pins), both model checks pass (the top's 308 port groups
       in both modes at SS and FF, none read better than the design, every
       output group's hold at +0.0 ps); ``handoff-faults`` catches 11 of 11;
       the driver's delay at the model's pin and at the design's loads as
       in ``handoff-5`` within 0.02 ps

What ``handoff-4`` showed on the top
------------------------------------

The top's model check read, as model minus design (positive is optimism):

.. list-table::
   :header-rows: 1

   * - Port group
     - Hold, SS
     - Hold, FF
     - Cause
   * - ``code``, ``code_valid``, ``prdata``, ``pready``, ``pslverr``
     - +1.7 to +2.0 ps
     - +1.7 to +2.2 ps
     - the clock driver's delay
   * - ``scan_out``
     - up to +22.3 ps
     - up to +17.1 ps
     - no correction written

Every other group read the model pessimistic (inputs by 3 to 19 ps, since
their checks carry what the derates take inside the block).

*The scan outputs.* The views take each output's latest and earliest
arrival only where a late path exists, and the ``func`` SDC cuts the scan
outputs' setup (nothing samples them in ``func``). No correction was
written for ``scan_out``, and its early view kept ``write_timing_model``'s
latest arrival (``scan_out[6]`` at FF: 480.2 ps in the model against
470.8 ps in the design). The model session now lifts that exception, as it
did already for the scan inputs' setup, so that the one model holds the
shift paths too.

*The clock driver.* Both SDCs drive every input with a ``BUFx4``. The
views' arcs take each output's arrival with that driver, less the driver's
delay, which the user's timing adds back at the model's clock pin. That
delay was read at the design's clock loads (driven less undriven), where
the port's wire lowers it; the user's timing drives the model's pin, a
lumped capacitance. At FF on the top: 6.34 ps at the design's loads
against 8.12 ps at the model's pin, and the check's derate of 0.95 gives
the 1.7 ps seen. ``flow/handoff/liberty.tcl`` now times the nominal model
in a one-instance wrapper (an ``sta`` session of a few seconds) and takes
the driver's delay at the model's pin:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - SS: pin, loads (ps)
     - TT
     - FF
   * - tile, ``clk``
     - 7.26, 6.25 to 7.29
     - 5.17, 4.46 to 5.20
     - 3.86, 3.34 to 3.89
   * - top, ``clk``
     - 16.27, 14.46 to 14.93
     - 11.10, 9.26 to 9.47
     - 8.12, 6.34 to 6.45
   * - top, ``pclk``
     - 21.91, 19.77 to 20.26
     - 14.79, 12.37 to 12.69
     - 10.70, 8.44 to 8.63

The tile's outputs had the same 1.0 ps at SS and 0.5 ps at FF, which the
1.0 ps tolerance let through in ``handoff-3``; they also read +0.0 ps now.
The tile's views inside the top's flow (flow/tile/abstract.tcl) are not
changed by this: the top's flow reads them without a clock driver.

Timings of ``handoff-5`` (2 threads, beside the release pass's detailed
route): tile models 123 s, top models 1,445 s (three corners, one session
each), abstract, netlists and SPEF copy in seconds; top model check 215 s,
tile model check 74 s; faults 11 of 11 caught (``lef_pin_moved``,
``lef_pin_layer``, ``lef_supply_dropped``, ``lef_truncated``,
``pins_absent``, ``model_setup_removed``, ``model_setup_relaxed``,
``model_early_output_later``, ``model_truncated``, ``model_absent``,
``notes_garbled``).

What the top's model leaves out (``dcg.notes``): 36 port checks bounded by
``set_max_delay``, all setup: the 32 ``prdata`` bits, ``pslverr``,
``presetn``, ``rst_n`` and ``scan_enable``. The check lists them, and the
integrator times them on the netlist.

Views of make-signoff-11 (``handoff-7``)
----------------------------------------

``make handoff HANDOFF_RUN=handoff-7`` at 4 threads in make-signoff-11's
clone (commit a5287f1), on ``tile-final-11`` and ``top-final-15``, beside
that pass's second sign-off run: 1,434 s, every check passed.
``check_pins`` matched the tile's 363 pins and the top's 1,221 in name,
layer, side and position, with 32 and 31 strap shapes of VDD and VSS, and
``check_model`` read no port better than the design at either level, in
both modes at SS and FF (every output group's hold +0.0 ps). The model
again leaves the same 36 port checks under ``set_max_delay`` to the netlist.
``make handoff-faults`` was not run on these views. The views are built,
not committed, and no release has been tagged from them.

Views of make-signoff-12 (``handoff-8``)
----------------------------------------

``make handoff THREADS=4`` in make-signoff-12's clone (commit 1d6f120's
builds), on ``tile-final-12`` and ``top-final-16``, beside the ``--record``
run and the second start's sign-off runs: 1,235 s, every check passed.
Each corner's timing view of each level was written in an OpenROAD session
of its own (flow/handoff/liberty.tcl, one session per corner).
``check_pins`` matched the tile's 363 pins and the top's 1,221 in name,
layer, side and position, with 31 strap shapes of VDD and VSS on the top,
and ``check_model`` read no port better than the design at either level, in
both modes at SS and FF: every output group's hold +0.0 ps, and at most
16.9 ps pessimistic on the top's inputs. The model leaves the same 36 port
checks under ``set_max_delay`` to the netlist.
``make handoff-faults`` on these views (``handoff-faults-8``) caught 11 of
11 bad inputs. The views are built, not committed, and no release has been
tagged from them.
