top-route-22: the top with the edge band on the rebuilt tile's views
===================================================================

The first top from the floorplan with the 2.16 um edge band (commit
``499ef5b``) on the views of the rebuilt tile (run ``tile-route-4``), made
by ``make`` at twelve threads in ``build/top``: synthesis to placement on
the scripts of commit ``4ecbcd6``, the clock tree and the route stage on
those of commit ``3baec25`` (the top's scripts for those stages are the
same in both).

Synthesis to placement ran before the tile's ECO stages had finished, on
views written from the routed tile before them (04:17 to 04:52). The
abstract is byte for byte the final one, so synthesis (whose key holds the
tile's ports) and the floorplan (whose key holds the abstract) stand as
``make`` would build them. The Liberty views were the routed tile's, and
the placement stages read them for their timing repair without holding
them in their keys, so a ``make`` from a clean checkout places the top on
the final views and can differ from this run. The clock stage on was run
on the final views.

Placement
---------

.. code-block:: text

   die_um 400.240 437.180
   cells 49262 (floorplan), taps 10418, utilization_pct 60.3
   placed: setup_wns_ps -2.3, hold_wns_fast_ps 13.6, cells 71222, utilization_pct 61.8

The placement global route (``make build/top/groute.odb``) overflowed 286
times (M3 80, M5 113, M7 88), all in the spine, and all but three at
y 180 to 200 um, the south mouths of the microcode channels and the SRAM
row's south edge beside them:

.. list-table::
   :header-rows: 1

   * - x (um)
     - overflow
   * - 80 to 120
     - 102
   * - 280 to 360
     - 178
   * - elsewhere
     - 6

Five horizontal overflow gcells lie over the SRAMs, so the stage's spine
check stopped it with an error (``spine: 5 horizontal overflow gcells over
SRAMs``), as it must. Run ``top-place-9``, the same floorplan placed on the
provisional tile view, had 84 overflows in the same places and none over
the SRAMs. The band itself holds none: no overflow lies over the tile rows
or at the die's edges, where ``top-route-17``'s placement had about 240
gcells.

Clock tree
----------

.. code-block:: text

   setup_wns_ps -4.3
   hold_wns_fast_ps 13.7
   cells 78065
   slow_latency 586.1 to 699.0 ps (mean 607.4), slow_skew_ps 112.9
   clock_pin_slew_max_ps 57.3

Run ``top-clock-2`` (``top-route-17``'s placement, provisional view) had
-2.7 ps, +12.6 ps and a skew of 87.6 ps.

Route stage
-----------

The route stage blocks the tile rows themselves on M1 to M6, now 2.16 um
in from the die's edges (``route: tile row blocked on M1-M6 at (0.000
2.160) (400.240 104.840) um``). 07:06 to 07:47, beside the tile's
sign-off run.

- First route: 719 overflows (M3 259, M5 310, M7 139), against
  ``top-route-21``'s 1,134.
- 17 clock repeaters on slow clock wires (``top-route-21``: 15).
- Second route: 697 overflows in 427 gcells (M3 196, M5 308, M7 183),
  against 1,081 in 890. None lies over the tile rows or in the band,
  where ``top-route-21`` had 641. All are in the spine, 687 of them
  vertical:

.. list-table::
   :header-rows: 1

   * - x (um)
     - y (um)
     - overflow
   * - 280 to 320 (south mouth of microcode copy 2's channel)
     - 180 to 200
     - 276
   * - 80 to 120 (south mouth of microcode copy 1's channel)
     - 180 to 200
     - 266 (and 5 horizontal)
   * - 320 to 360
     - 180 to 200
     - 106
   * - 40 to 80
     - 180 to 200
     - 24
   * - elsewhere in the spine
     - 180 to 240
     - 19

``top-route-21`` had 233 and 121 at the same two mouths. With overflow
left the stage repaired nothing, as designed. On the route's parasitics:

.. code-block:: text

   setup_wns_ps -218.8    (top-route-21: -494.9)
   setup_tns_ps -14333.4  (-58,447.5)
   hold_wns_fast_ps -45.2 (-48.8)
   cells 78082

The worst setup paths run from the test controller's ``test_mode_seen``
through a chain of placement buffers and a ``NOR2x1`` with 40 fF of load
(398 ps of slew) into tile 1's ``fetch_rsp_data[159]``; the slew repair
that would take that gate is the ECO stage's.

Detailed route
--------------

Started at 07:50 at twelve threads, beside a CI run on a clean clone for
its first 50 minutes. Its passes at the time of this record (10:15):

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - ``top-route-21``
   * - 0
     - 48,099
     - 48,494
   * - 1
     - 12,775
     - 14,769
   * - 2
     - 11,686
     - 12,093

Pass 3 was running when the machine stopped, and the route was not
resumed: the build folder was gone afterwards, and the top was built again
on the mended RTL as run ``top-route-23``. This run has no routed
database, ECO stage, GDS or sign-off run.
