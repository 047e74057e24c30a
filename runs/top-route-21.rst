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

Twelve threads, 1 h 15 min (16:46 to 18:01), up to 35.9 GB, seven passes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
     - ``top-route-20``
   * - 0
     - 48,494
     - 27.2
     - 47,055
   * - 1
     - 14,769
     - 25.6
     - 13,044
   * - 2
     - 12,093
     - 9.7
     - 11,367
   * - 3
     - 2,159
     - 6.7
     - 1,585
   * - 4
     - 1,310
     - 2.7
     - 895
   * - 5
     - 1,223
     - 1.5
     - 796
   * - 6
     - 1,132
     - 1.4
     - 641

Of the 1,132 violations left, 76 lie in the spine (``top-route-20``: 160)
and 1,056 over the tile rows (481): 669 in the north row and 387 in the
south, nearly all 2 to 4 um from the die's edge, on 188 port nets; 689 are
M6 shorts. Their other party is the new routing blockage (351), a tile's
obstruction (342), a supply strap (246) or another port net (117).

The global route put them there. Its guides take many port nets from the
M7 pin sideways along the edge before they turn down M7 over the tile:
``mem_req_addr[6]``, whose pin is at x 204.56 um, runs on M6 in the
gcell row at the die's edge 10 um west to x 193.8 um, down M7 to the
spine, and on M6 back east to x 200 um; ``mem_rsp_data[78]`` and
``mem_req_wdata[104]`` move one or two gcells; ``lock_key[54]`` goes
straight down. The M7 column at ``mem_req_addr[6]``'s pin holds no
strap (the nearest, VDD, ends at x 203.35 um). With no horizontal
capacity over the tile rows, each such move is an overflow of one in the
global route (the 641 above) and a short in the detailed route, where in
``top-route-20`` the 0.48 um band gave the moves room on the global
router's count and the detailed router then broke the spacing to the
tiles' obstructions there. Why the global router moves these nets sideways
at the pin's end rather than in the spine was not found; vertical capacity
over the tile rows did not overflow. Total wire 2,364,154 um, 1,140,314
vias.

ECO stage
---------

The ECO stage of commit ``b79624a`` at twelve threads, 15 minutes for the
repair session (18:01 to 18:16):

- on the extracted routes: setup -426.0 ps at SS (total -52,701.1 ps;
  ``top-route-20``: -567.8 ps), hold -53.0 ps at FF (-153.2 ps), 1,498
  slew and capacitance violations (1,481); register latency 569.4 to
  712.9 ps at SS, skew 143.6 ps (757.4 to 988.0 ps, 230.6 ps); no M7 pin
  to narrow;
- slow clock wires on the extracted routes: 9 drivers, 9 clock repeaters
  (the stage's new step);
- slew and capacitance repair on the extracted routes (844 slew and 19
  capacitance misses): 385 buffers in 800 nets, 206 cells resized; the 282
  nets still over a limit repaired again on their placement estimate at
  75.5 um (541 buffers in 171 nets);
- 1,550 split or new nets timed on their placement estimate from there on;
- setup repair: -31.0 ps (total -35.6 ps, 12 endpoints, worst at
  ``u_tile_0/code_mask``), with 724 cells resized (686 of them to a faster
  threshold flavour), 20 buffers inserted and 14 removed; ``top-route-20``
  reached -50.5 ps (total -1,079.6 ps, 340 endpoints);
- hold repair from -53.0 ps at FF (1,572 endpoints) to +2.5 ps, short of
  the 15 ps margin (RSZ-0064): 1,803 new delay cells in the database
  (``top-route-20``: 3,456), none on a failing setup path;
- 3,649 new or resized cells (5,517) and 6,817 nets to route again
  (10,045). The stage's global route of those nets left 244 overflows
  (1,952), nearly all of them horizontal ones beside the port pins over the
  tile rows, as in the route stage; none around microcode copy 2's SRAM.

80,800 cells after the stage (62.6% utilization), 1.4% of them SLVT.

ECO route
---------

The stage's detailed route (``flow/top/eco_route.tcl``) at twelve threads:

- attempt 1 stopped about three minutes in with DRT-1231 on pin ``SE`` of
  ``u_msg_dispatch.u_scoreboard.payload_q[2018]$_DFFE_PP_``, a scan
  flip-flop whose nets the repair had not touched; the session listed its
  five signal nets and exited with status 3;
- attempt 2, with those nets unrouted, left 36,351 violations after pass 0
  (about 23 minutes; attempt 1 of ``top-route-20``: 48,468).

The machine was shut down during pass 1 of attempt 2, and the build
folder went with it, so this run has no routed ECO database, GDS or
sign-off run. Its figures stop at the ECO stage's estimate above.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-20``
     - this run
   * - overflow at the route stage's second global route
     - 749
     - 1,081 (641 over the tile rows, 440 in the spine)
   * - detailed router violations after seven passes
     - 641 (481 over the tile rows, 160 in the spine)
     - 1,132 (1,056 over the tile rows, 76 in the spine)
   * - setup at SS, extracted, before repair
     - -567.8 ps
     - -426.0 ps
   * - hold at FF, extracted, before repair
     - -153.2 ps
     - -53.0 ps
   * - clock skew at SS, extracted
     - 230.6 ps
     - 143.6 ps
   * - setup at SS on the ECO stage's estimate
     - -50.5 ps (340 endpoints)
     - -31.0 ps (12 endpoints)
   * - hold at FF on the ECO stage's estimate
     - +6.1 ps
     - +2.5 ps
   * - new or resized cells in the ECO stage
     - 5,517
     - 3,649

The clock stage's trunk halved the spine's router violations and took a
third off the extracted skew, and the ECO stage's repair then left a
tenth of the setup endpoints. The blockage over the tile rows made the
edge worse, because the global router still moves port nets sideways at
their pins and each move now met the blockage. The floorplan of the next
run moves the tile rows 2.16 um in from the north and south edges (see
*Outline* in the floorplan document), and the route stage blocks only the
tile rows themselves.
