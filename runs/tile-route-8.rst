tile-route-8: the tile rebuilt from an empty build folder, on a slower machine
=============================================================================

The build folder was gone at the start of this run, so ``make tile-views
THREADS=12`` made the tile again from an empty folder, with the scripts
and tile RTL of run ``tile-route-7`` (no flow or tile RTL file has changed
since). Nothing else ran beside it. Every stage printed the figures of run
``tile-route-7``, from synthesis to the final stage, so its views are the
ones that run ``top-route-28`` read.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - ends (UTC)
   * - synthesis
     -
     -
     - 45,534
     - 14:12
   * - floorplan (utilization 53.1%)
     -
     -
     - 41,104
     - 14:12
   * - placement
     - +2.2
     - +13.6
     - 47,528
     - 14:20
   * - clock tree (skew 57.3 ps at SS, latency 298.3 to 355.6 ps)
     - +0.7
     - +13.6
     - 51,376
     - 14:29
   * - global route, repaired (no overflow)
     - +0.2
     - +14.8
     - 51,463
     - 16:43
   * - routed, extracted
     - -95.4
     - +13.2
     - 51,463
     -
   * - ECO stage, on its estimate (its route: no violation)
     - +30.0
     - +15.0
     - 51,597
     - 18:02
   * - second repair, on its routed result (2 nets split, 55 routed again)
     - +10.1
     - +0.4
     -
     - 19:03
   * - final (skew 34.4 ps at SS, latency 322.7 to 357.1 ps; SLVT 565, 1.1%)
     - +27.4
     - +15.0
     - 51,617
     - 19:06

The four views (abstract, slow, fast and typical, each in a session of its
own) were written by 19:10: synthesis to views took 5 h 01 min (14:09 to
19:10), against 2 h 25 min in run ``tile-route-7``. The time went in the
three detailed routes, at twelve threads: the route stage's took 1 h 53 min
(20 h 32 min of CPU, up to 17.9 GB, eight passes) against 49 min 40 s and
8 h 28 min of CPU, the ECO stage's 1 h 08 min (12 h 02 min of CPU) and the
second repair's 51 min (7 h 48 min of CPU). With the same passes and the
same results, each took about 2.4 times the CPU time of run
``tile-route-7``; this machine's processor reads as an Intel Xeon at
2.00 GHz, and the processor of run ``tile-route-7``'s machine was not
recorded.

``make top-final THREADS=12`` was started on these views at 19:11 (run
``top-route-29``), and ``signoff run signoff/dispatch_tile.toml -j 3`` on
this build's GDS beside it. Through placement the top printed the figures
of run ``top-route-28`` (synthesis 49,709 cells, floorplan 49,756 at 60.3%,
global placement -437.6 and -37.2 ps, placement +1.6 and +14.1 ps with
72,938 cells; ``signoff run --only size`` on its synthesis passes, counting
49,690 cells against at most 54,000, one more than in that run's record with
the same synthesis figure, which was not traced). Its clock tree stage and
the tile's sign-off run had not ended when this record was written.
