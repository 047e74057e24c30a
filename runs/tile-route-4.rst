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
403, 9, 0). Its first slew round found one driver over the check
(``place5808``, a ``BUFx10`` of 82 loads), gave it a ``BUFx24`` and routed
its nets again in 31 minutes (171, 5, 1, 1, 0); the second round found the
same driver with no larger size to take and left it. The attempt took
1 h 39 min (02:47 to 04:26), and the final stage on its database read:

.. code-block:: text

   setup_wns_ps -5.1
   setup_tns_ps -12.2
   hold_wns_fast_ps 12.4

The worst paths run through ``place5741``, a ``BUFx10`` of 64 loads over
19 x 23 um, whose far loads see 172 ps of wire. On the ECO stage's
estimate the same paths had +30.2 ps; the rerouted nets of the paths'
resized cells came out longer than their estimate (``issue_start_q[1]``'s
output 91.5 ps against 80.0 ps, ``place5741``'s net 52.9 fF against
49.2 fF).

Second repair
-------------

A new stage (``flow/tile/eco_timing.tcl``, commit ``3baec25``) repairs the
rerouted tile on its own extraction. It found 43 endpoints within 15 ps of
setup and split the 17 nets of more than 24 loads on their paths by
location. Its first trial timed the split nets without any wire (the
resizer's EST-0027) and was stopped; the stage now times the 94 new or
split nets on their placement estimate, merged into the extracted
parasitics as the top's ECO stage does:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
   * - rerouted tile, extracted
     - -5.1
     - +12.4
     - 51,630
   * - after the split, on the merged parasitics
     - +17.5
     - +12.4
     - 51,707
   * - after sizing (12 cells) and hold repair (11 buffers)
     - +30.5
     - +15.0
     - 51,718
   * - final stage, extracted
     - +16.4
     - +15.0
     - 51,718

The stage ran in a scratch folder at twelve threads and its database was
copied into the build folder, with its key written by ``make`` from the
committed scripts. Its first attempt stopped with DRT-1231 on pin ``SE``
of ``g_lane[0].u_lane.registers[7][7]`` seven minutes into the reroute, and
the second, with that flip-flop's five nets unrouted, routed 100 new or
resized cells' 156 nets to 0 violations in seven passes (1,600, 156, 87,
5, 4, 4, 0), in 1 h 15 min. Total wire 373,662 um, 628,656 vias.

The ECO stage's procedures moved into ``flow/tile/eco_lib.tcl`` in the same
commit. The ECO stage's database above was made by the script before that
move and was not made again: its key was renewed from the new scripts by
``make`` and the database touched. The moved script was run on the routed
tile in a scratch folder as far as its reroute and repeated the repair
exactly (9 clock leaves delayed, 9 nets split, 23 drivers resized, 576 new
or resized cells, 1,460 nets to route again); its reroute and slew rounds
were not run.

The views were written from the final database. The abstract is byte for
byte the one written from the routed tile before the ECO stages, from
which the top's floorplan and placement of run ``top-route-22`` were made.

Sign-off
--------

``signoff run signoff/dispatch_tile.toml -j 4 --record`` on the final
database (scripts of commit ``3baec25``), 58 minutes beside the top's
clock and route stages:

.. code-block:: text

   PASS  lock, design, size, structure, placement, lvs, grid, equiv, crossings,
         parasitics, electrical, slack, corners, rtl, bench, coverage,
         exceptions, clocks, constrained, sdc, power, routing, drc, ir,
         gatesim, mutants
   SIGNOFF PASS dispatch_tile: 26 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-eco-7``
     - this run
   * - setup slack at SS
     - +17.0 ps
     - +16.4 ps
   * - hold slack at FF
     - +13.9 ps
     - +15.0 ps
   * - static drop, power virus
     - 0.33%
     - 0.26% (1.80 mV)
   * - power under the power virus
     - 14.11 mW
     - 14.15 mW
   * - clock skew, port skew
     - 31.6 ps, 19.8 ps
     - 37.2 ps, 23.2 ps
   * - worst clock pin slew (limit 60 ps)
     - 51.9 ps
     - 59.3 ps
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - cell area, wire
     - 6,559.5 um2, 371,457 um
     - 6,575.7 um2, 373,660 um

The run wrote its 16 figures to ``runs/signoff.csv``. The DRC deck ran on
36 of the die's 110 windows, as in every run of the command. The clock
pin slew of 59.3 ps leaves 0.7 ps to its limit.
