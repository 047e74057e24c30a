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
-335.8 ps and -149.0 ps in run ``top-route-23``. Of the 407 gcells in
the congestion report (``reports/groute.congestion.rpt``, 647 overflows),
396 lie at y 190 to 200 um, under the SRAM row, and 392 of those are
vertical: 186 at x 80 to 120 um and 40 at x 40 to 80 um (the mouth of microcode copy 1's
channel), 98 at x 280 to 320 um and 50 at x 320 to 360 um (copy 2's), 18
at x 200 to 240 um. 15 gcells in all overflow horizontally, at most 3
in one 40 um square.
That is where run ``top-route-24`` had 510 of its 520.

The detailed route of the previous session was stopped with that session;
this record's stages from the detailed route on ran again from the saved
global route (``route_global.odb``) with ``make top-final THREADS=12``.

Detailed route
--------------

Twelve threads, 1 h 27 min (14:53 to 16:22), up to 35.1 GB, seven passes:
44,398, 11,839, 10,147, 1,087, 405, 324 and 217 violations; no antenna
violation. On the extracted routes (the ECO stage's first report) setup
read -227.4 ps at SS and hold -38.5 ps at FF, with 1,137 slew and
capacitance violations, against -317.8 ps and -48.9 ps in run
``top-route-25``.

First ECO round
---------------

The repair session (16:23 to 16:41) buffered the 214 nets over the slew
or capacitance limit on the extracted routes and the long nets at
75.5 um, repaired setup and hold, and added 963 hold cells; 2,305 cells
are new or resized and 4,264 nets are routed again. On its estimate (1,248
nets on their placement estimate, the rest extracted) setup read -5.4 ps
and hold +8.6 ps at FF (+22.7 ps at SS), with 80,588 cells; run
``top-route-25``'s read -45.0 ps and +5.9 ps.

The route session (16:53 to 18:27, 1 h 36 min, up to 35.5 GB) destroyed
the wires of 82,324 nets and ran its fifteen passes: 46,346, 11,492,
9,068, 849, 303, 206, 45, 44, 44, 7, 2, 2, 1, 1 and 1 violations, so one
router violation is left in ``eco.odb``. No DRT-1231 stopped it.

Threshold stage: on the extracted routes (``reports/eco_vt_input.rpt``)
setup read -208.4 ps at SS (total -2,151.5 ps; worst
``u_reply_stage_0``'s ``down_higher`` to ``u_reply_stage_1``'s
``down_data[30]``), hold -18.4 ps at FF (total -90.0 ps; worst the
``test_mode`` input to ``u_test_ctrl.u_test_mode_sync.stage1``) and
-10.6 ps at SS, with 138 lines of the slew and capacitance violator
report. The resizer's threshold move changed 72 cells, all to SLVT, and
none of another family. The hold pass found 54 endpoints below 2 ps of
hold and tried no swap: no cell output on their worst paths had a slower
flavour that the stage may use.

Second ECO round
----------------

The repair session (18:33 to 18:46) read the threshold stage's result
extracted, with the scan outputs timed (``reports/eco2_input.rpt``):
setup -95.9 ps at SS (total -475.3 ps): eight paths from a tile's
``scan_out`` to a top ``scan_out`` port (``u_tile_6`` to ``scan_out[12]``
worst, then ``scan_out[0]`` -92.5 ps, ``[1]`` -83.6 ps, ``[13]``
-77.3 ps, ``[8]``, ``[9]``, ``[4]`` and ``[5]`` -38.8 to -14.8 ps) and
``u_test_ctrl``'s ``forced_reset`` into tile 4 (-13.4 ps); hold -18.4 ps
at FF.
It removed 38 supply shapes in the 6 gaps between abutting tiles (19 M6
pieces and 19 via arrays ``via6_7_34_288``), clocked 2 registers earlier
(``u_reply_stage_0``'s ``down_higher`` by about 41 ps and
``u_test_ctrl.pin_reset_stage2`` by about 31 ps) and left
``u_test_ctrl``'s ``forced_reset`` (38.4 ps needed, on a port path),
added 194 hold cells, 82 of them on failing setup paths and made smaller,
and changed 449 cells and 592 nets. On its estimate (179 nets on their
placement estimate) setup read -38.6 ps (total -69.8 ps, all on
``scan_out[12]``, ``[0]`` and ``[13]``) and hold +10.4 ps at FF, with no
slew or capacitance violation and 80,900 cells. Its route session (18:47
to 20:31, 1 h 34 min at twelve threads beside the landing checks, up to
35.4 GB) destroyed the wires of 86,588 nets and ended after fourteen
passes at no violation: 45,893, 11,186, 9,500, 959, 337, 289, 173, 103,
17, 17, 5, 1, 1 and 0.

Second threshold stage: on the extracted routes
(``reports/eco_vt2_input.rpt``, scan outputs timed) setup read -54.6 ps
at SS (total -95.5 ps; worst ``u_msg_dispatch.u_dispatcher``'s
``issue_payload[235]`` into tile 6, then ``forced_reset`` into tiles 0
and 1 at -6.7 ps and less), hold +9.2 ps at FF and +26.8 ps at SS, and
the violator report has 103 pins over the slew limit (worst 693 ps at
``_52676_/A2`` against 320 ps). 28 cells were made SLVT; no endpoint was
below 2 ps of hold.

Final stage
-----------

The final stage (20:37 to 20:42), in a session of its own with the flow's
constraints, reads setup +1.9 ps at SS (no failing endpoint) and hold
+9.2 ps at FF (+26.8 ps at SS); 80,900 cells, SLVT 1,040 (1.3%), LVT
64,333, RVT 15,527 (``make check-vt-top``: 1.3% against 25%); clock skew
154.1 ps at SS (latency 572.3 to 726.5 ps) and 105.4 ps at FF; clock pin
slew at most 61.3 ps at SS, at ``u_reply_stage_0``'s ``down_higher``,
which the second ECO round clocks from higher in its branch. The layout
picture ``runs/top_final.png`` is this run's.

Netlist checks on the global route's netlist
--------------------------------------------

The netlist of ``route_global.odb`` (written by ``write_verilog``, after
the clock tree and its repeaters, before any ECO) with the tile's final
netlist of run ``tile-route-6``, in a folder of their own
(``NETCHECK=build/netcheck27``), beside the detailed route, 14:58 to 16:50:

- ``make check-scan-top``: ``SCAN SHIFT PASS``; 56,563 scan flip-flops,
  all on the 16 chains; 88 unscanned flip-flops in ``u_test_ctrl`` and
  755 in ``u_ijtag_network``, as listed; every chain as expected over
  3,640 shift cycles with the mask off and on; the planted fault found
  (``FAIL unscanned: pin D of u_test_ctrl.pin_reset_stage2$_DFF_P_ reads
  scan flip-flop u_reply_stage_2.down_data[60]$_DFF_P_``).
- ``make check-r9``: ``R9 NETLIST PASS``. The IEEE 1687 path is 3 bits
  after reset, 163 with the locking SIB open and after a wrong key, 3 with
  the key after the wrong key, after ``tck_rst_n``, a scan shift,
  ``ctl_rst_n`` and the trap bit, and 83 with the key after
  ``core_rst_n``; no port in test mode holds a table or decoy word.
- ``make check-r8``: ``R8 NETLIST FAIL: 3 failures``. At the tile
  ``TILE MASK PASS`` (40 microcode words in the unload with the mask off,
  none with it on, ``scan_out[0]`` 0 in all 2,787 shifts) and its planted
  fault found. At the top, 168 table words loaded and 32 messages sent;
  the unloads hold no table or decoy word with the locking SIB shut
  (9,000 unknown bits) or after the capture (no unknown bit), and 312
  table words in 39 registers with it open. In test mode with the SIB
  shut, 3 values at the output ports hold a table word: the handler table
  entry ``80000e4d`` (handler 1) at bits 242 to 273 of ``nbr_out_data``
  in cycles 7283, 7313 and 7341, during the shift after the capture; and
  2 hold a decoy word, the handler entry ``80002700``, which was never
  written, at bits 367 to 398 of the same bus in cycles 3895 and 7439.
  During a shift each bit of ``nbr_out_data`` is a bit of the chain its
  flip-flop stands on, so a 32-bit window can join bits of several
  registers, and a handler entry (bit 31, 19 zero bits, then 12 bits) is
  likelier to be met so than a microcode word; the 32 flip-flops were not
  traced, so a leak is not ruled out. The failure stands in
  ``signoff/pending`` (``r8_netlist``).

The checks were not run on the final netlists of this run.

Sign-off
--------

``signoff run signoff/dispatch_top.toml -j 6 --record --out
build/signoff/top_route27 --only
lock,design,bench,goals,size,equiv,rtl,gatesim,structure,crossings,placement,macros,grid,antenna,power,ir,lvs,corners,parasitics,slack,electrical,levels,frozen,rebuilt,faults``
(20:44 to 21:17), beside ``-j 4 --only
routing,clocks,sdc,constrained,exceptions`` and ``-j 4 --only drc``, each
in a folder of its own, and ``make check-flat-timing``. Coverage and
mutants ran in the landing checks on the same RTL (commit ``fc96640``:
97.3% of lines, 96.8% of branches, 27 of 30 and 18 of 20 mutants).

- Pass: lock, design, bench (15 of 15), goals (message interval 1.941
  cycles, first issue 8 cycles), size (49,952 cells), equiv (6 of 6),
  rtl (7 of 7), gatesim (20 of 20), structure, crossings (10 of 10),
  placement, macros (19 of 19), grid, lvs (7 of 7), parasitics (3 of 3),
  corners (14 of 14); antenna, frozen, rebuilt and faults are N/A.
- slack: every item of timing passes in every mode and corner: setup
  +1.89 ps at SS in func and mbist (``u_test_ctrl``'s ``forced_reset`` to
  tile 0's ``fetch_rsp_data[48]``), output setup +4.3 ps (tile 6's
  ``scan_out[0]`` to ``scan_out[12]``), hold +10.0 ps at FF in every
  mode (``mem_rsp_data[49]`` to ``u_mem_port``'s ``rsp_data_q[49]``),
  +26.8 ps at SS and +23.4 ps at TT. The check failed only on its pending
  row (``dispatch_top:slack``), which no longer matched a failure and is
  removed.
- electrical: 93 pins over the slew limit at SS, 56 at TT and 59 at FF in
  every mode (worst 0.693 ns at ``_52676_/A2`` against 0.32 ns), and one
  pin over the capacitance limit (``_73252_/Y``, 23.09 fF at SS against
  23.04 fF); open on its pending row, whose figures are now this run's.
- Second folder (20:44 to 21:59): routing (5 of 5: no routing violation,
  no open net), clocks (33 of 33), sdc (31 of 31), constrained (26 of 26)
  and exceptions (3 of 3) pass.
- power (103.9 mW, 64.7 mW of it the SRAMs' estimate), IR (1.83%,
  12.8 mV, on VSS at the handler table SRAM; 1.36% on VDD) and levels
  ran in the first folder before any sign-off run of the tile's own had
  judged its GDS: levels failed (``dispatch_tile: no run of its own has
  judged this GDS``) and the tiles' power was left out of the total. The
  tile's run (SIGNOFF PASS, run ``tile-route-6``) followed, and then
  ``--only power,ir,levels`` in a fourth folder.
- drc (third folder, 20:44 to 22:05, the deck on 361 of the die's 1,804
  windows): no marker; the GDS holds every wire, via, pin and cell of the
  database (258 rules run). The check failed only on its pending row (the
  M6 width markers at the tile column edge of run ``top-route-26``, whose
  supply shapes the second ECO round removes), which is removed.
- Fourth folder (``--only power,ir,levels -j 8``, 21:56 to 22:14): power
  211.7 mW (each tile counted with the 13.47 mW of its own run, 107.8 mW
  in all, and 64.7 mW the SRAMs' estimate), IR 1.84% (12.9 mV) on VSS and
  1.37% on VDD, both at the handler table SRAM, against 1.9%; levels
  passes (the tile's report says PASS on the same GDS and RTL).

Every failing item of the top's sign-off is now electrical, on its pending
row. ``runs/signoff.csv`` took this run's figures from the first folder
and then the power figure from ``--only power --record`` in a fifth
folder, with the tiles' power counted.

Project checks on the final layout
----------------------------------

- ``make check-vt-top``: SLVT 1.3% (1,040 of 80,900 cells) against 25%.
- ``make check-flat-timing`` (final netlists and parasitics of both
  levels, every tile copy, slow and fast corners, every mode; 20:45 to
  21:37): ``FLAT FAIL``. Setup -252.5 ps at SS in func and mbist (2,504
  endpoints), worst from ``u_msg_dispatch.u_dispatcher``'s
  ``issue_payload[2]`` to tile 6's ``issue_payload_q[2]``: the launch
  clock arrives at 717.2 ps and the capture clock inside the tile at
  581.2 ps, and the tile's own hold cells on that input take 640 and
  122 ps at SS. Shift passes; hold passes (+8.3 ps at FF, +25.3 ps at
  SS). The output nets of 28 clock repeaters (``clkbuf_split*``) read no
  parasitics from ``final.spef``, which fails every corner and mode. The
  ``flat_timing`` row of ``signoff/pending`` holds these figures.
- ``make check-flat-ir FLAT_IR_TOP_MAP=build/signoff/top_route27d/ir/{rail}.voltage.csv``
  with the tile's map of its run on ``tile-route-6``'s GDS: ``FLAT_IR
  PASS`` on VDD (1.37%, 9.56 mV) and VSS (1.84%, 12.86 mV), both at the
  handler table SRAM, against 2.4%; inside the tiles at most 6.42 mV
  (0.92%, tile 6, VSS). The maps are ``runs/top_flat_ir_VDD.png`` and
  ``runs/top_flat_ir_VSS.png``.
