Hold across the hierarchy: the tiles' views
===========================================

The third pass met hold at FF by +5.1 ps when the top was timed with the
tiles' Liberty views, and missed it by 4.0 ps when flat timing read the same
database with the tiles' netlists (``metrics-flat-timing`` in
``make-signoff-2``). The five paths that missed run from a tile's
regressor or encoder register into the reduction's entry registers or the
code bank. The views are what chip integration times against, so they must
not read a path better than the netlist does.

Cause
-----

The two reports of the worst path agree up to the tile's clock pin
(149.6 ps flat, 149.9 ps by the view, both with the top's early derate).
From the pin to ``regr_neg[7]`` flat timing gives 164.0 ps, and the view's
clock-to-output arc 174.1 ps::

    flat  g_phase[14].u_tile/output920/Y (BUFx2_ASAP7_75t_L)   313.6
    view  g_phase[14].u_tile/regr_neg[7] (dcg_tile)      174.1  324.0

OpenSTA's ``write_timing_model`` sets the session's derates aside while it
builds the model, and writes each output's latest arrival (its ``MinMax``
is fixed at max). Timed alone at FF with the derates off, the tile reaches
``regr_neg[7]`` at 165.2 ps by its earliest path and 183.3 ps by the model,
and the top's 0.95 early derate on the model's arc gives the 174.1 ps above.
The same cause makes the model's setup and hold checks at the inputs
nominal, while flat timing derates the tile's clock and data paths apart
(late clock and early data for hold). The clock pin's slew (72 ps at the
tile pin in the top, ideal when the view is written) works the other way,
and is left as it is.

Fix
---

``flow/tile/abstract.tcl`` now writes the model as before and then
corrects it (``scripts/view_ocv.py``), one corner a session as before:

- each setup and hold check at an input grows by what the derates take from
  that input's worst slack (derated against nominal, rise and fall apart),
  and never shrinks;
- in the fast view, which the top times hold against, each clock-to-output
  arc moves to the earliest arrival at the output, nominal, so that the
  top's own early derate gives flat timing's figure. The slow and typical
  views keep the latest arrival.

A correction for an arc that the model lacks, or an arc without a
correction, stops the stage.

Result
------

Scratch run ``tile-views-1`` wrote the views of ``tile-final-3`` (the
third pass's tile) and ``top-views-1`` timed the third pass's routed top
(``top-final-6``, its extraction) with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old views
     - Corrected views
     - Flat timing
   * - worst tile-to-hub hold at FF
     - +5.1 ps
     - -3.0 ps
     - -4.0 ps
   * - data arrival at ``g_entry[7].entry_neg[14]`` at FF
     - 328.7 ps
     - 320.2 ps
     - 319.0 ps
   * - fast view's clock-to-output arcs moved earlier
     - 
     - 432, by 7.5 to 10.6 ps
     -
   * - fast view's hold checks grown
     - 
     - 286 inputs, by 11.7 to 13.6 ps
     -
   * - slow view's setup checks grown
     - 
     - 286 inputs, by 19.7 to 66.1 ps
     -

The remaining 1.0 ps between the corrected views and flat timing on the
worst path is left to the top's hold margin (closure record on hold, the
margin). The top's worst hold into a tile input at FF reads +17.3 ps with
the corrected views (``scan_in[0]`` of tile 14).

What the views still leave out: the slow view reads hold at SS with the
latest clock-to-output, and the fast view reads setup at FF with the
earliest, so those two checks at the tile boundary are optimistic in the
views. Hold at SS and setup at FF are not the binding cases at this block's
boundary (flat timing: hold at SS +27.5 ps, setup at FF +214.7 ps in
``make-signoff-2``), and flat timing checks both at every corner.
