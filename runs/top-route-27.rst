top-route-27: the top on the RTL of commit 6158294, from an empty build folder
==============================================================================

The top on the RTL of commit ``6158294`` (microcode word loads of
``fetch_unit`` and the microcode write of ``core_regs``), with the scripts
of commit ``f5ce20d``'s flow and the tile views of run ``tile-route-6``.
The build folder was empty, so ``make top-final`` ran every stage from
synthesis, at twelve threads from the floorplan on.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - ``top-route-23`` (RTL of commit ``0988a2e``)
   * - synthesis
     -
     -
     - 49,971
     - 49,602
   * - floorplan (utilization 60.4%)
     -
     -
     - 50,018
     - 49,649
   * - global placement
     - -451.9
     - -32.9
     - 63,394
     - -512.1, -30.6
   * - placement
     - +12.1
     - +14.1
     - 72,893
     - +1.8, +13.9
   * - clock tree
     - -5.4 (total -20.7)
     - +10.1
     - 78,803
     - -2.2, +13.7

Synthesis to the clock tree took 40 minutes (11:37 to 12:17). After the
clock tree the skew was 83.1 ps at SS (latency 561.2 to 644.2 ps) and
51.1 ps at FF, against 85.2 ps at SS in run ``top-route-23``; the worst
clock pin slew is 67.1 ps at SS on
``u_msg_dispatch.u_dispatcher.s3_start[1]``.

The route stage (global route, clock repeaters, second global route; 12:17
to 12:50) left 404 overflowing gcells, against 306 in run ``top-route-23``,
and on the global route's parasitics without repair setup -215.9 ps at SS
(total -12,696.1 ps) and hold -32.6 ps at FF (78,829 cells), against
-335.8 ps and -149.0 ps in run ``top-route-23``. Where the overflows lie
was not read. The detailed route was started at 12:50, and the two ECO
rounds and the final stage follow in the same ``make``; none of them is
recorded here, and no ``signoff run`` has been made on this run.
