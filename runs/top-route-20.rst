top-route-20: the top routed from its floorplan with 0.032 um M7 port pins
==========================================================================

``make`` of the top in ``build/top`` from the floorplan of commit
``20aed25``, which draws the M7 port pins at the layer's width: floorplan,
placement, clock tree and route stages of that commit (the files of these
stages are the same up to commit ``2765cd3``), the detailed route of the
same commit, and the ECO stage of commit ``d38db63``. The clock stage
changed afterwards (run ``top-clock-2``, commit ``1df8a12``), so the ECO
stage was made with ``make -o build/top/route.odb``, which keeps the
routed database of this run. The placement and clock tree
repeat run ``top-route-17``'s (80,319 cells after the tree, skew 147.3 ps
at SS on placement parasitics).

Global route
------------

Twelve threads, 46 minutes (20 to the first route). The first route left
760 overflows (Max H 6, Max V 12); after the 28 clock repeaters the second
left 749 in 567 gcells: 244 under the SRAM row at x 80 to 120 um and 169 at
x 280 to 320 um (y 160 to 200 um, the south mouths of the microcode
copies' pin channels), 59 at x 40 to 80 um, and most of the rest along the
north and south die edges. With overflow left, the stage repaired nothing:
setup -611.3 ps and hold -169.6 ps at FF on the route's parasitics; clock
skew 219.2 ps at SS (latency 758.0 to 977.2 ps).

Detailed route
--------------

Ten threads, 2 h 17 min, up to 35.6 GB, seven passes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
     - ``top-route-18``
   * - 0
     - 47,055
     - 44.2
     - 48,213
   * - 1
     - 13,044
     - 48.0
     - 13,931
   * - 2
     - 11,367
     - 20.5
     - 12,101
   * - 3
     - 1,585
     - 13.6
     - 1,984
   * - 4
     - 895
     - 5.1
     - 1,301
   * - 5
     - 796
     - 3.2
     - 1,145
   * - 6
     - 641
     - 2.1
     - 1,048

Of the 641 violations left, 12 are on M7 (869 in ``top-route-18``, at
the 0.064 um pins). 481 lie over the tile rows, most at the north and
south die edges on M5 and M6, where port nets leave their M7 pins below
M7 over the tiles and meet the tiles' obstructions (420 markers name a
tile; M6 metal spacing 235, M5 shorts 156, M6 shorts 63 in all). Of those
in the spine, most are at the reply SRAM's pin channel at the east end (x
350 to 400, y 150 to 200 um: 118 on M2 to M4; 101 markers name its read
data). Total wire 2,366,601 um, 1,159,818 vias.

ECO stage
---------

The ECO stage of commit ``d38db63`` (``flow/top/eco.tcl``) at twelve
threads, 31 minutes for the repair session:

- on the extracted routes: setup -567.8 ps at SS (``top-route-18``:
  -526.8 ps), hold -153.2 ps at FF (-51.9 ps), 1,481 slew and capacitance
  violations; no M7 pin to narrow; clock skew 230.6 ps at SS (latency
  757.4 to 988.0 ps);
- slew and capacitance repair on the extracted routes: 373 buffers in 743
  nets, 211 cells resized; then the 275 nets still over a limit repaired
  again on their placement estimate at 75.5 um: 559 buffers on 184 of
  them;
- 1,527 split or new nets timed on their placement estimate from there on
  (the merged parasitics files, one a corner, no listed net missing);
- setup repair: -50.5 ps (total -1,079.6 ps, 340 endpoints, worst at
  ``u_tile_0/code_mask``), with 926 cells resized (857 of them to a faster
  threshold flavour), 47 buffers inserted and 26 removed;
- hold repair from -157.1 ps at FF (2,059 endpoints) to +6.1 ps, short of
  the 15 ps margin: 3,456 new delay cells in the database (the repair's
  own count, 436, is that of its last pass); 19 of them stood on failing
  setup paths and were made smaller;
- 5,517 new or resized cells and 10,045 nets to route again, where
  ``top-route-19`` had 2,949 and 5,761. The stage's global route of those
  nets left 1,952 overflows in 1,317 gcells, where ``top-route-19``'s left
  489: 518 vertical and 513 horizontal at x 280 to 320 um, y 160 to 240 um,
  around microcode copy 2's SRAM.

The hold misses came from the SRAMs' clocks. The worst, into microcode
copy 2's SRAM (``u_fetch_2.u_sram.u_macro/addr_in[0]``), had its capturing
clock at 683.9 ps at FF against 461.3 ps at the launching register (mean
of the registers 510.9 ps): the SRAM's clock net, hung on a register leaf
at the clock stage, came out of the route about 170 ps late; its inputs'
delay cells went in at that SRAM's pins, in the channel where the stage's
global route overflowed most (their number there was not counted).

The ECO stage's detailed route (``flow/top/eco_route.tcl``) at twelve
threads, from the repair session's global route:

- attempt 1: pin access 4 minutes; pass 0 left 48,468 violations (30.2
  minutes; ``top-route-19``: 33,332) and pass 1 5,712 (27.7 minutes;
  2,534), up to 36.1 GB. Five minutes into pass 2 the router stopped with
  DRT-1231 on pin ``SE`` of ``u_reply_stage_0.down_data[224]``, a scan
  flip-flop, as in ``top-route-18`` and ``-19`` on another such pin. The
  session listed the five signal nets of that flip-flop and exited with
  status 3, as the stage intends.
- attempt 2, with those five nets unrouted, started at 14:53; a full
  attempt takes about 70 minutes, so it had not finished when this record
  was written, and the routed database, GDS and sign-off of this run are
  not in it.

Final stage and sign-off
------------------------

Not reached in this record: the final stage, the GDS and sign-off, flat
timing, flat IR, the scan check and the netlist runs. The figures that
stand for the routed top in the README and in ``signoff/pending`` are
still run ``top-route-19``'s.

Next
----

- Route the top from the clock stage of commit ``1df8a12`` (the trunk of
  run ``top-clock-2``), which ``make`` now starts from.
- The SRAMs' clock nets: microcode copy 2's SRAM clock came out of the
  route about 170 ps late at FF and drew delay cells into the channel
  where the ECO stage's global route overflowed most. Route the SRAM
  clock nets on the upper clock layers or give their buffers a place
  clear of the channel, and check their latency after global routing.
- The die edges: the tiles reach the north and south edges, so port nets
  leave their M7 pins above the tiles' M5 and M6 obstructions (481 of the
  641 router violations lie over the tile rows). A band between the tile
  rows and the die edge, or pins that keep the nets on M7 to the spine, is
  the floorplan's question.
- The microcode channels' south mouths (x 80 to 120 and 280 to 320 um) and
  the reply SRAM's pin channel at the east end still overflow.
- The DRT-1231 retry costs a whole attempt; unrouting the scan
  flip-flops' nets whose ``SE`` pins had no access point in an earlier
  run before the first attempt would save it.
