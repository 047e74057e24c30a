top-route-21: the top routed from the clock stage with the tile trunk
=====================================================================

``make build/top/final.odb THREADS=12`` in ``build/top`` on the placement
of run ``top-route-20`` (floorplan, placement: commit ``20aed25``; those
stages' files are unchanged since): the clock stage of commit ``1df8a12``
(the trunk for the tile pins, run ``top-clock-2``), and the route, detailed
route, ECO and final stages of commit ``b79624a``. That commit blocks the
tile rows on M1 to M6 for routing (route stage) and gives slow clock wires
on the extracted routes a repeater ahead of the ECO stage's repair.

Clock stage
-----------

Eight threads, 19 minutes (15:39 to 15:58). The figures repeat run
``top-clock-2``'s exactly: setup -2.7 ps at SS (total -4.3 ps), hold
+12.6 ps at FF, 78,037 cells; register latency 555.1 to 642.7 ps at SS
(mean 587.9 ps), skew 87.6 ps; clock pin slew at most 58.0 ps at SS.

Global route
------------

Twelve threads, 34 minutes (11 to the first route, 10 to the second). The
route stage of commit ``b79624a`` blocks each tile row on M1 to M6 from the
die's edge to 1 um short of its spine edge (two rectangles a layer).

- First route: 1,134 overflows (M6 710, M3 158, M5 143, M7 116).
- 15 clock repeaters on slow clock wires (``top-route-20``: 28).
- Second route: 1,081 overflows in 890 gcells. 641 of them are horizontal
  overflows of one in gcells of no horizontal capacity over the tile rows
  (382 in the north row at x 150 to 400 um, 259 in the south row at x 50
  to 350 um), half of them within 1.9 um of the die's edge and 117 further
  than 5 um from it: the port nets leave their M7 pins sideways there. 440
  lie in the spine, 433 of them vertical, most at the south mouths of the
  microcode channels as before (233 at x 80 to 120 um, 121 at x 280 to
  320 um, y 160 to 200 um; ``top-route-20``: 244 and 169), and 67 at x 40
  to 80 um. ``top-route-20``'s 749 had most of its rest along the die
  edges, in the band that is now blocked.
- With overflow left the stage repaired nothing. On the route's
  parasitics: setup -494.9 ps at SS (total -58,447.5 ps; ``top-route-20``:
  -611.3 ps), hold -48.8 ps at FF (-169.6 ps); register latency 565.4 to
  714.3 ps at SS, skew 148.8 ps (``top-route-20``: 758.0 to 977.2 ps,
  219.2 ps); clock pin slew up to 90.2 ps at SS
  (``u_reply_stage_3.down_data[105]``). The worst setup path runs from
  reply stage 3's ``taken_q[1]`` through a buffer whose routed wire takes
  508 ps (``load_slew38789``).

Why the gcells next to the port pins have no capacity was not measured.
The M7 straps (0.544 um wide, a pair each 5.4 um) cover most of the
0.57 um gcell columns that they cross, and after the quarter of every
layer's tracks given up to the global router's adjustment, a gcell beside
a strap may have no vertical track left although the pin's own track is
free; that reading is not checked.

Detailed route
--------------

Twelve threads, from 16:41.
