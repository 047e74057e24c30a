tile-eco-7: the ECO checks slew on its own reroute
==================================================

The tile's ECO stage (``flow/tile/eco.tcl``) now extracts the tile after
its reroute and gives the driver of every net with a load over 95% of the
slew limit (304 ps) twice its drive, legalizes it and routes its nets
again, for at most two rounds. The stage ran from the routed tile of run
``tile-eco-5`` at eight threads beside other runs, twice (below), followed
by the final stage and the views.

The repair was that of ``tile-eco-6``: 685 new or resized cells, +30.4 ps
of setup before the reroute, 1,801 nets routed again to 0 violations. The
first slew round found one driver, the scan flip-flop
``exec_limit_q[0]`` (``SDFHx1`` to ``SDFHx2``), whose long net had ended at
320.9 ps in ``tile-eco-6``; its nets were routed again to 0 violations in
seven passes, and the second round found none.

First database (commit ``10340bb``). The stage extracted the tile in its
own session before writing it. Its GDS then lacked five M2 shapes that
the database held, and sign-off failed ``lvs``:

.. code-block:: text

   FAIL  lvs   6 of 7 items passed
         fail gds/wires: 5 wires, vias or pins of the database are missing from
         the GDS: on M2 at 46.734 14.697 um, on M2 at 56.994 30.285 um, ...

KLayout warned six times while it read the DEF (``Joining path (or parts
of it) because of short-edged begin or end segments``), at those places.
The DEF held M2 wires ending in stubs of a few nanometres with no
extension (``VIA23 ( 46740 * ) ( 46737 * 0 )``), on nets that the slew
round had not touched. The final stage's GDS was written again with the
DEF reader joining each wire into one path (commit ``be49116`` keeps that
setting); the warnings went, and the same five shapes were still missing.
The sign-off run was stopped.

Second database (commit ``6507d5e``). The slew check writes the tile and
extracts it in a session of its own (``flow/lib/extract.tcl``), so the
ECO's own database is never extracted. The stubs are gone, KLayout gives
no warning, and ``signoff run --only lvs`` passed 7 of 7 items. Setup and
hold are those of ``tile-eco-6``, and the four views are byte for byte
those of the first database, which the top's run ``top-route-10`` was
balanced to.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-eco-6``
     - this run
   * - setup slack at SS (final extraction)
     - +17.0 ps
     - +17.0 ps
   * - hold slack at FF
     - +13.9 ps
     - +13.9 ps
   * - pins over the slew limit at SS
     - 1 (``place7790/A``, 320.9 ps)
     - 0
   * - cells
     - 51,594
     - 51,594

Sign-off run on the second database (``signoff run
signoff/dispatch_tile.toml -j 3 --record``, 67 minutes beside the top's
runs, commit ``851004a``):

.. code-block:: text

   PASS  lock, design, placement, size, structure, crossings, lvs, equiv, rtl,
         grid, routing, parasitics, electrical, slack, corners, coverage, power,
         bench, ir, gatesim, drc, exceptions, clocks, constrained, sdc, mutants
   SIGNOFF PASS dispatch_tile: 26 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, goals, faults, record

Setup +17.0 ps at SS and hold +13.9 ps at FF in every mode, static drop
0.33% (2.3 mV) from the tile's M6 pins, power 14.11 mW under the power
virus, clock skew 31.6 ps, port skew 19.8 ps, worst clock pin slew
51.9 ps, mutants 26 of 30 and 17 of 20 in control (survivors in the fetch
and memory arbiters' rotation and in a lane's clock gate enable).
``runs/signoff.csv`` holds this run's figures, and ``tile_final.png`` its
layout.
