top-route-25: the top on the mended RTL, routed, repaired and signed off in part
================================================================================

``make build/top/final.odb THREADS=12`` in ``build/top`` on run
``top-route-24``'s global route (commit ``10b78e5``; every stage's inputs
are unchanged since, so the make ran the detailed route, ECO and final
stages only). The global route had 520 overflows at the south mouths of
the microcode channels; the flow routes in detail all the same, and the
ECO stage repairs on the extracted routes. The RTL is that of commit
``0988a2e``, the tile that of run ``tile-route-5``.

Detailed route
--------------

Twelve threads, 1 h 13 min with extraction, up to 35.7 GB, seven passes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 42,584
     - 24.0
   * - 1
     - 10,846
     - 25.4
   * - 2
     - 9,204
     - 9.5
   * - 3
     - 639
     - 5.6
   * - 4
     - 152
     - 2.3
   * - 5
     - 100
     - 1.2
   * - 6
     - 28
     - 0.9

The 28 left (18 end-of-line keep-out, 5 end-of-line spacing, 3 cut
spacing, 1 short, 1 metal) lie at two places in the spine: at x 378 to
380 um, y 198 to 199 um on the egress SRAM's read data, and at x 230 to
231 um, y 249 to 250 um on tile reply data. Total wire 2,376,265 um,
1,137,073 vias, no antenna violation. The overflow of the global route
(520) left no cluster of violations at the channel mouths.

On the extracted routes, before repair: setup -317.8 ps at SS (total
-48,207.5 ps, worst at ``u_egress.u_sram.u_macro/wd_in[38]``), hold
-48.9 ps at FF (-31.5 ps at SS), 1,038 pins over the slew or capacitance
limit, 78,901 cells.

ECO stage
---------

Repair session, twelve threads, 17 minutes: 11 clock repeaters on slow
clock wires; 226 nets over a limit buffered again on their placement
estimate; setup repair on 162 of 812 failing endpoints (300 iterations,
then the resizing pass: 1,026 cells resized, 10 buffers added, 31 removed);
1,338 hold buffers, none on a failing setup path; 3,228 new or resized
cells and 6,079 nets to route again. On the stage's estimate (changed nets
on their placement estimate, the rest extracted): setup -45.0 ps (total
-274.4 ps, 87 endpoints, worst ``u_tile_6/code_mask``), hold +5.9 ps at
FF, 80,980 cells. Its global route of the touched nets left 5 overflows.

Route sessions, three passes each:

- Attempt 1, 58 minutes: 34,309 and 2,182 violations after the first two
  passes; the third stopped at once with DRT-1231 on
  ``u_msg_dispatch.u_scoreboard.payload_q[2167]``'s ``SE`` pin, and the
  session listed the 5 nets of that flip-flop to route again.
- Attempt 2, 63 minutes: 34,314, 2,193 and 1,285 violations. Of the 1,285
  left, 377 are end-of-line keep-out, 333 shorts, 281 cut spacing and 140
  metal spacing; 470 on M2, 257 on M3 and 176 on V5; spread over the
  spine, most at x 50 to 250 um, y 150 to 300 um.

Trial: rip-up passes after the ECO route
----------------------------------------

A stage after the ECO route, not kept in the flow, opened ``eco.odb`` in a
new router session with ``detailed_route -droute_end_iter 7`` (eight
passes), so that the passes from the fourth on rip up the wires near the
1,285 violations. The first two passes took 23 and 25 minutes and
changed nothing (1,267 and 1,268 violations counted), and the third stopped two minutes in
with DRT-1231 on ``u_msg_dispatch.u_ingress.main_data[146]``'s ``SI`` pin,
as the ECO route had on another scan flip-flop's pin; nothing was written.
The final stage therefore took the ECO route's database.

Final stage
-----------

Twelve threads, 4 minutes. On the extracted routes at the stage: setup
-176.2 ps at SS (total -14,224.6 ps), worst from ``u_test_ctrl``'s
``forced_reset`` to tile 0, then dispatcher ``issue_payload[184]`` to
tile 6; hold -17.5 ps at FF (total -29.9 ps), +17.0 ps at SS; 124 pins
over the slew limit in the stage's report (worst 611 ps at ``_52408_/A``
against 320 ps); clock skew 150.5 ps at SS and 113.6 ps at FF, latency
578.4 to 729.0 ps at SS, clock pin slew at most 71.5 ps at SS
(``u_mem_rsp_3.data[47]``); 80,980 cells, 12,558 registers, 1,613 clock
buffers. The ECO stage's estimate (-45.0 ps) read the 6,079 rerouted nets
on their placement estimate; the routed wires of those nets are longer.

Sign-off
--------

``signoff run signoff/dispatch_top.toml -j 8 --record --only
lock,design,size,equiv,rtl,gatesim,structure,crossings,placement,macros,grid,antenna,power,ir,lvs,corners,parasitics,slack,electrical,levels``
(24 minutes), at the same time as ``-j 4 --only
routing,clocks,sdc,constrained,exceptions`` in a folder of its own. drc
ran after them in a third run, and bench, coverage and mutants run in CI on the same
RTL. Verdict SIGNOFF PARTIAL.

- Pass: lock, design, size, equiv (6 of 6), rtl (7 of 7), gatesim (20 of
  20), structure, crossings (10 of 10), placement, macros (19 of 19), grid,
  power (212.03 mW, 172.48 mW of it the SRAMs' estimate), IR (1.84%,
  12.9 mV, against 1.9%), corners and levels; antenna is N/A (the kit has
  no antenna rules).
- slack: setup -176.2 ps at SS in func and mbist (``u_test_ctrl``'s
  ``forced_reset`` to tile 0's ``fetch_rsp_data[121]``; 387 of 33,784
  endpoints, 14.22 ns in all), ``scan_out`` of tile 6 to the top's
  ``scan_out[13]`` -106.5 ps (8 ports); hold -17.5 ps at FF in every mode
  (``u_mem_port``'s ``rsp_data_q[24]`` to ``u_mem_rsp_3``'s ``data[24]``;
  5 endpoints), +16.7 ps at SS and +4.8 ps at TT. Setup at TT +61.4 ps.
- electrical: 123 pins over the slew limit at SS, 77 at TT and 70 at FF
  (worst 0.611 ns at ``_52408_/A`` against 0.32 ns); no capacitance
  violation.
- lvs: 228 shorts (among them VDD and VSS each to a signal net) and 43
  nets open, from the ECO route's 1,285 violations.
- parasitics: the same 43 nets have no or partial parasitics.

The second run (42 minutes): sdc (31 of 31), constrained (26 of 26) and
exceptions (3 of 3) pass; open are

- routing: 1,282 violations in the routed database (377 end-of-line
  keep-out, 347 shorts, 281 cut spacing, 140 metal spacing, 86 end-of-line
  spacing, 43 minimum area, 8 cut shorts) and the 43 open nets;
- clocks: clock pin slew 68.7 ps at TT against 60 ps on 2 of 13,481 clock
  pins (``u_mem_rsp_3.data[47]``) in every mode; the other 30 items pass.

A third run, ``--only drc -j 12`` in a folder of its own after the two
above (36 minutes), ran the deck on 361 of the die's 1,804 windows and
found 129 markers in 11 rules (V5 spacing 46, M4 horizontal spacing 22,
V6 spacing 16, V4 spacing 11, M5 spacing 10, M4 bends 8, M4 vertical
spacing 6, M1 area 4, V3 width 2, M6 spacing 2, M6 width 2), all but the
two M6 width markers (x 300.2 um, y 337.9 um, over the north tile row)
in the spine, where the ECO route left its violations; 3 of its 14 items
pass. Marker by marker they were not compared with the router's report.
