tile-route-3: tile routed with a balanced tree, M2 end caps and an ECO stage
===========================================================================

``make tile-views`` took the tile from synthesis (45,512 cells, 100.00 x
103.68 um) to GDS and views, and ``signoff run signoff/dispatch_tile.toml``
gave SIGNOFF FAIL, with 23 checks passed and electrical, gatesim, mutants
and record failed.

The first route's setup miss (run ``tile-route-2``) came from clock skew.
The tree builder leaves the branches behind clock gates early against the
ungated registers, and after routing the worst paths ran from late ungated
registers into early lane leaves (launch 364.9 ps, capture 292.2 ps). Gates
are now delayed from the root down after the tree is built, and the ECO
stage delays the early leaves on the extracted wires, which halved the skew.

V1.S.3 came from the rail vias of the M1 to M5 stacks, whose M2 ends 5 nm
past the last cut and so counts as no end cap. Any V1 on the nearest M2
track met the 30 nm corner rule, which the router does not know. The
floorplan now lengthens that M2 along the rail, and the deck then applies
its 27 nm rule, which the track grid meets.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps, SS)
     - hold WNS (ps, FF)
     - skew (ps, SS)
     - cells
   * - place
     - +6.9
     - +13.8
     -
     - 47,517
   * - clock tree, repaired
     - -1.1
     - +9.6
     - 70.9
     - 51,382
   * - global route, repaired
     - +0.5
     - +15.0
     - 71.5
     - 51,445
   * - detailed route, extracted
     - -37.9
     - +9.2
     - 72.5
     - 51,445
   * - ECO, extracted (sign-off)
     - +5.4
     - +8.7
     - 39.7
     - 51,607

.. code-block:: text

   clock gates delayed: 15 buffers
   [INFO DRT-0199]   Number of violations = 22427.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:46:50, elapsed time = 01:21:00
   eco: 11 clock leaves delayed, mean 336.1 ps
   eco: 371 new or resized cells
   FAIL  electrical  slew/func/FF: 35 pins over; worst _69242_/C 0.3527 ns (at most 0.32)
   FAIL  gatesim     final/test=lsib: reply matches no message still due
   PASS  drc, slack, clocks, ir (0.323 %), power (14.08 mW)

Before and after, against run ``tile-route-2``: setup -42.7 to +5.4 ps,
V1.S.3 markers 70 to 0, skew 61.3 to 39.7 ps, IR drop not run to 0.32%
(limit 0.5%), power not run to 14.08 mW under the power virus.

Still failing:

- Slew on ``net5818`` (a BUFx10 into 74 OA211 inputs over 36 x 23 um),
  which the ECO's repair misjudged because it estimates the nets it creates
  without wire. A split of such nets into groups of at most 24 loads was
  tried in a scratch session and is not in the flow yet.
- Gatesim ``test=lsib`` on the final netlist: the bench pulses ``scan_en``
  for 8 cycles in test mode, and the final netlist really shifts its chains
  then, so the tile's ``reply_valid`` register takes a chain bit and seven
  replies leave the top that match no message. The RTL has no chains. The
  tile's valid outputs, or the bench's port checks, need a rule for scan.
- Mutants on the tile's modules: 24 of 30 against 25.
- No row in ``runs/signoff.csv`` (the run was not made with ``--record``).

A trial of the ECO on the first routed tile took 26 slew pins to 1 but setup
from -42.7 to -54.2 ps, so setup is now repaired by sizing alone. Picture:
``tile_final.png``.
