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
slew or capacitance violation and 80,900 cells. Its route session started
at 18:47.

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
