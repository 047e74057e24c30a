top-route-17: spread side pins through the global route
=======================================================

The floorplan of ``top-place-8``'s floorplan 2 (side buses spread, message
pins level with the queue with the ingress strip beside it, 8 um microcode
channels), which commit ``1f32c0f`` adopts, was taken from its placement
through the clock stage of commit ``2dbaa22`` at four threads. The route
stage of that commit inserted 32 clock repeaters and then spent an hour in
the incremental global route that follows them, which a stack sample found
in ``FastRouteCore::findNetsNearPosition`` (the search for nets near each
overflowing gcell); it was stopped. The route stage of commit ``f0bffba``,
which routes the whole design again after the repeaters, then ran on a copy
of the same clock stage at twelve threads (42 minutes, two global routes of
14 and 12 minutes) and wrote ``route_global.odb``. Its first global route
repeated the stopped run's figures exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS at FF (ps)
     - skew at SS (ps)
     - cells
     - overflow
   * - placement
     - +5.9
     - +13.6
     -
     - 72,261
     - 650
   * - clock tree
     - +0.2
     - +12.8
     - 147.3
     - 80,319
     -
   * - first global route
     - -436.5
     - -168.5
     -
     - 80,319
     - 785 (582 gcells)
   * - after 32 clock repeaters
     - -493.2
     - -56.1
     - 218.6
     - 80,351
     - 746 (559 gcells)

Of the 582 overflowing gcells of the first global route, 340 lie in the
spine, at the south mouths of the pin channels of microcode copies 0 to 2
(61, 241 and 158 overflow after the repeaters), and 242 over the tile rows
at the north and south pins, where each is a pin's M7 net shifted by one
gcell with no horizontal track counted (capacity 0, usage 1). The route
stage therefore ran no repair on global route parasitics.

The clock tree lost its balance on global route parasitics: 147.3 ps of
skew at SS after the tree, 218.6 ps after the route with repeaters, and
the slowest clock pin at 107.5 ps (``u_msg_dispatch.u_ingress.skid_data``).
The worst setup paths are the test controller's ``bist_run`` to the reply
queue SRAM and reply stage 3's enable to its 513 data registers; the worst
hold path after the repeaters is inside the dispatcher (-56.1 ps). At the
first global route, microcode copy 2's SRAM clock arrived 236 ps after the
registers that launch its inputs (-168.5 ps hold).

Not run: detailed routing, as the overflow and timing are far from the
rule for it. The congestion picture in ``runs/`` is this run's first global
route.
