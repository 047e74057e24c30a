tile-route-4: the tile made from a clean checkout
=================================================

The machine that held the build folder was replaced, so the tile was made
again with ``make`` from commit ``d132410`` on: synthesis to routing at
four threads, the ECO stage, the final stage and the views at twelve (the
counts that the makefile now fixes). The signed-off tile of run
``tile-eco-7`` was routed from the synthesis and scripts of commit
``ac5976e``, and the synthesis script has changed since, so this tile is
a new one and has a sign-off run of its own.

Synthesis gave 45,512 cells, as before. The figures of the stages:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
   * - placement
     - +8.2
     - +13.8
     - 47,548
   * - clock tree (skew 58.2 ps at SS, latency 295.8 to 354.0 ps)
     - +0.1
     - +13.8
     - 51,362
   * - global route, repaired
     - -3.6
     - +14.6
     - 51,465
   * - routed, extracted
     - -62.2
     - +10.0
     - 51,465

Global routing left no overflow. The detailed route took 4 h 12 min at four
threads (16.5 CPU hours, up to 15.1 GB) with nothing else on the machine:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22223.   (pass 0, 49 minutes)
   ... 4618, 3744, 175, 1
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 372495 um.
   Total number of vias = 625696.

Passes 1 and 2 took about 70 minutes each, where run ``tile-eco-5`` took
2 h 24 min for all eight passes beside two runs of the top (22,490, 4,801,
4,042, 155, 6, 1, 1, 0). Pin access ran twice, seven minutes each time, in
the repair's incremental route and again in the detailed route.

ECO stage
---------

At twelve threads. The repair matched ``tile-eco-6``'s pattern: 9 clock
leaves delayed, 9 nets split by location, 23 drivers resized, 576 new or
resized cells in all, setup +30.1 ps and hold +15.0 ps on the extracted
routes before the reroute, 1,460 nets to route again. The reroute stopped
27 minutes in, in its second pass (7,359 violations after the first), with
DRT-1231 on pin ``SI`` of ``g_lane[0].u_lane.registers[1][6]``, a lane
register that the repair had not touched. The stage had no way past that
error, so it now lists the signal nets of each such pin's instance and
exits with status 3, and the makefile runs it again with those nets
unrouted (commit ``2bda977``). The second attempt was started by hand
with that flip-flop's five nets listed from the first attempt's log (the
first attempt ran the older script, which wrote no list), as the stage
now does itself; the repair repeated exactly (576 cells), and 1,465 nets
were routed again (7,393 violations after the first pass).

The second attempt routed to 0 violations in five passes (7,393, 621,
403, 9, 0), past the point where the first had stopped, and its first
slew round found one driver with a load over 304 ps, which it was
resizing and rerouting when this record was written. The ECO stage's
figures after the reroute, the final stage, the views and the tile's
sign-off run are not in this record.
