Rebuild from a clean checkout
=============================

``make signoff`` takes both levels from the sources to GDS, runs the sign-off
command on each and then every project check.
It has not yet run to its end.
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
