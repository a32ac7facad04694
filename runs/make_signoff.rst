Rebuild from a clean checkout
=============================

``make signoff`` takes both levels from the sources to GDS, runs the sign-off
command on each and then every project check.
It first ran to its end in ``make-signoff-2`` (last section), with one
restart after a fix to the grid-via stage.
A clean checkout of commit ``36a434a`` in its own folder, with an empty
``HOME`` and ``build/`` as a plain folder, ran its first steps at 8 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Outcome
   * - ``make tile-final``
     - 38 minutes (synthesis 107 s, floorplan 12 s, placement 172 s, tree
       183 s, routing 1,700 s, final database, GDS and views 131 s)
     - the same figures as ``tile-route-1`` (setup +136.0 ps at SS, hold
       +6.6 ps at FF, skew 29.0 ps, 53.0% utilization), and views equal byte
       for byte to the ones that the top was built on
   * - ``make top-place``
     - about 45 minutes
     - the same placement figures as ``top-place-hubreset`` (-52.5 ps,
       -1,059.2 ps, 51,488 cells)

The GDS of the tile differs from the first one only in its header's time
stamp.
The top's clock tree, routing, GDS and both sign-off runs were not reached:
the top's detailed routing takes more than two hours on 8 threads and, in its
first run, ran out of memory (runs/top_cts_route.rst), and two runs of it do
not fit in the machine's memory side by side.

The rest of the pass, stage by stage
------------------------------------

The top's later stages then ran in the working checkout with the same make
targets, from the stages already built (each kept by its inputs' hashes):
``make top-route`` (detailed routing, run ``top-route-3``: 3 hours
19 minutes on 8 threads, peak 42.95 GB), ``make top-final`` (grid-via stage,
extraction, reports, GDS and picture, run ``top-final-1``: 10 minutes), the
tile's sign-off run again under version 1.6d (``tile-signoff-2``: 27 groups
pass) and the top's (``top-signoff-1``, record of the top's sign-off run), and
the project's checks on the final databases. A scratch checkout showed that
the sign-off's benches need the model's vectors, which ``make signoff`` did
not write; it now runs ``make vectors`` first.

What ``make signoff`` still needs from the machine: the top's detailed route
alone needs about 43 GB of the 47 GB, so nothing else may run beside it, and
the whole pass takes most of a working day at 8 threads, the top's route alone 3 h 19 min.

On a new machine
----------------

The machine was replaced between sessions, with ``build/`` gone.
This checkout rebuilt the tile with ``make tile-final`` at 8 threads in
31 minutes (``tile-final-2``, the figures of ``tile-route-58``) and took the
top from synthesis through global route with the same make targets
(``top-place-3``, ``top-cts-2``, ``top-grt-3``: synthesis, floorplan and
placement 38 minutes, the tree 10, the route stage 34 with the
held parasitics for hold repair).
The route stage's first form took over 80 minutes in hold repair alone
before it was stopped (``top-grt-2``, Second top pass).
``make signoff`` itself was not run end to end here either.

A clean checkout on this machine, stopped in the top's route
-------------------------------------------------------------

A clean clone of ``4f7cfae``, with ``build/`` linked to a folder of its own,
ran ``make signoff`` under ``/usr/bin/time`` while this checkout took the
second top pass through its final stage and sign-off (runs/top_pass2.rst).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Outcome
   * - ``make vectors``, ``make tile-final``
     - 23 minutes
     - the tile's routed database byte for byte the one of ``tile-final-2``
       (its GDS differs in the header's time stamp)
   * - the top's synthesis and placement
     - 35 minutes
     - ``3_place.odb`` byte for byte the one of ``top-place-3``
   * - the tree and global route
     - 41 minutes
     - the figures of ``top-grt-3``: setup +22.2 ps, hold +3.5 ps, no
       overflow
   * - detailed route, 14 threads
     - killed after 45 minutes
     - the first pass at 30% with 18,298 markers and 26.3 GB; the kernel
       killed the router for memory (peak 29.5 GB), since this checkout ran
       the final stage, a sign-off routing check, a trial of the tree stage
       and two timing sessions beside it

``make signoff`` stopped there with exit status 2 after 2 h 24 min.
Three commits that change only the grid-via stage (``276e52b``,
``4f3653a``, ``f813577``) were pulled into the clone by fast-forward before
that stage, which had not run; no stage that ran read the file.
The run was not resumed: the route, final stage, both sign-off runs and the
checks would have ended about seven hours into a session of eight.

Two things follow for the next attempt. The detailed route must have the
machine's memory to itself. And the target now overlaps what can overlap:
the tile's sign-off run goes beside the top's first stages at 4 threads
(16 minutes in ``tile-signoff-6``, which ``make -n signoff`` started for
real in this checkout, since make runs any recipe line that calls make), and
the project's checks go beside the top's sign-off run, with the vectors of
the start (``-o vectors``). With the stage times above, the whole pass
should take about five and a half hours.

A clean checkout to the end: make-signoff-2
-------------------------------------------

A clean clone of ``6ea0548``, with ``build/`` linked to a folder of its own,
ran ``make signoff`` under ``/usr/bin/time`` as the first run of a session,
with nothing heavy beside the top's detailed route (two scratch trials ran
before it and were stopped when it began; runs/top_pass3.rst).

.. list-table::
   :header-rows: 1

   * - Step
     - Clock time
     - Outcome
   * - ``make vectors``, ``make tile-final`` (``tile-final-3``)
     - 00:27 to 00:53
     - the tile of ``tile-final-2`` again
   * - tile's sign-off run, ``-j 4`` (``tile-signoff-7``), beside the top's
       first stages
     - 00:53, ended before 01:18
     - SIGNOFF PASS, 26 groups; lock not applicable, since the clone has no
       copy of the specification's limits beside it
   * - top: synthesis and placement, tree, global route
       (``top-place-4``, ``top-cts-5``, ``top-grt-6``)
     - 00:53 to 02:07
     - placement byte for byte the one of ``top-place-3``; tree +7.6 ps and
       +9.2 ps; global route +0.0 ps and +1.2 ps
   * - detailed route, 14 threads (``top-route-5``)
     - 02:07 to 03:57
     - 33 markers after nine passes, every net wired, kept; peak 30.1 GB
   * - grid-via stage
     - 03:57
     - stopped on a Tcl error (a kept stack with two markers, whose via the
       first had already replaced)

With the grid-via stage stopped, ``top-final`` did not run, and the steps
after it ran on a database that did not exist: the project's checks failed
at once, and the top's sign-off run was stopped by hand at 04:08.
``824b92a`` mended the stage (each kept stack's vias are narrowed once,
clear of every marker on it). The clone took it by fast-forward, together
with ``8cb15c9``, which changes only the ECO stage that the pass does not
run, and ``make signoff`` ran again in the same clone at 04:11. Every stage
before the grid-via stage was kept by its inputs' hashes; the tile's
sign-off run went again.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock time
     - Outcome
   * - tile's sign-off run again (``tile-signoff-8``)
     - 04:11 to 04:32
     - SIGNOFF PASS, 26 groups
   * - grid-via stage, extraction, GDS, picture (``top-final-6``)
     - 04:15 to 04:26
     - 52 vias removed, 6 narrowed, no marker left; setup +8.5 ps at SS,
       hold +5.1 ps at FF; 65,018 cells
   * - top's sign-off run, ``-j 8`` (``top-signoff-6``), beside the
       project's checks
     - 04:31 to 05:34
     - SIGNOFF FAIL: electrical (87 data pins over 320 ps at SS), clocks
       (6 ``pclk`` pins over 60 ps at TT) and record (runs/signoff.csv
       held the first pass's figures); 26 groups pass, drc among them on
       231 of 1152 windows
   * - project checks
     - 04:31 to 05:23
     - scan shift, reset, SLVT, utilization, clock and idle power pass;
       flat timing misses hold at FF by 4.0 ps

So the whole pass, sources to sign-off, took about 5 h 5 min in two
invocations (3 h 41 min to the grid-via stage's stop, and 1 h 21 min by
``/usr/bin/time`` for the second, whose largest process held 13.7 GB; the route's peak
was 30.1 GB), and ``make signoff`` ended with status 2, as it must
while a sign-off group or a project figure misses.
Figures, the tool's lines and the causes are in runs/top_pass3.rst.

The head after the pclk limit: make-signoff-13
----------------------------------------------

Commit ``2d84680`` changed the comment above ``req_clear`` in
rtl/top/dcg_clk_end.sv, which is an input of the top's synthesis, so a
``make signoff`` of main rebuilds the top from synthesis.
``make-signoff-13`` did that in a clean clone at ``2d84680`` with an empty
``HOME``, the tile's stages copied from make-signoff-12's build and kept by
content hash, in one start of 3 h 45 min on 15 cores, beside three DRC seed
runs and one CI run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Outcome
   * - synthesis, floorplan, placement
     - (kept names)
     - the synthesized netlist and the placed database byte-identical to
       make-signoff-12's
   * - clock tree
     - ``top-cts-19``
     - the same slack (setup +10.6 ps, hold +4.2 ps) and 2,175 hold cells;
       its detailed placement mirrored 17,463 instances against 17,462, the
       first difference between the two passes
   * - global route
     - ``top-grt-19``
     - 0 overflow; setup -8.1 ps on the flow-only scan_enable path, hold
       -2.3 ps; 4,296 hold cells in the database, as in make-signoff-12
   * - detailed route and grid vias
     - ``top-route-14``
     - 52 min; 22,631 to 36 violations, 35 on M3 against a supply and one
       short that a narrowed via stack cleared; 0 markers left
   * - post-route ECO
     - ``top-eco-13``
     - 780 hold cells on 650 endpoints, 795 cells; its route ended with 0;
       setup +13.2 ps, hold +11.6 ps; no swap
   * - final
     - ``top-final-17``
     - 57,931 cells, 8,044.8 um2, 14.0% SLVT, 5,076 hold cells
   * - sign-off
     - ``tile-signoff-24``, ``top-signoff-25``
     - SIGNOFF PASS ``dcg_tile`` (27 groups) and SIGNOFF PASS ``dcg`` (29
       groups, record included); IR VDD 2.25% at a hub clock buffer, VSS
       2.01%
   * - project checks
     - ``make-signoff-13``
     - all passed: flat timing setup +13.2 ps at SS and hold +5.5 ps at FF;
       scan shift 41,886 flops; four-state reset; reset order at 10 and
       7 ns; SLVT 21.2%, 14.0% and 19.8%; utilization 58.6%; idle 2.94%

So a rebuild of the same inputs on the same machine at the same thread
counts is not exact: from the byte-identical placement the tree stage's
mirroring differs by one instance, and the later stages then differ by a few
tenths of a picosecond and by 19 cells. Release 1.1 remains make-signoff-12.
