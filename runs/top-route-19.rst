top-route-19: the ECO stage on the routed top of top-route-18
==============================================================

The routed database of run ``top-route-18`` (global route of
``top-route-17``, detailed route of commit ``d4b52d6``, M7 port pins 0.064
um wide) was taken through the ECO stage of commits ``f4887cf`` and
``8a15afd`` and the final stage, in a build folder of its own
(``build/top19``), by running the stage scripts directly. The floorplan
now draws the M7 pins at 0.032 um (commit ``6702d38``), so a ``make`` of
the top starts again at its floorplan; this run instead narrowed the pins
of the routed database in its ECO stage. Its figures therefore stand for
the ECO stage, not for a clean rebuild of the top.

Repair session
--------------

``flow/top/eco.tcl`` at four threads, 32 minutes (13.5 of them pin access
ahead of the global route). Its repair repeated that of ``top-route-18``
exactly.

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
     - cells
   * - routed, extracted
     - -526.8
     - -93,965
     - -51.9
     - 80,351
   * - after slew repair (estimate)
     - -140.8
     -
     -
     -
   * - after setup and hold repair (estimate)
     - -138.2
     - -10,646
     - +5.7
     - 82,383

The slew and capacitance repair (849 slew and 11 capacitance misses: 227
cells resized, 393 buffers in 800 nets) took setup from -526.8 to -140.8
ps. Setup repair on the worst fifth of 831 failing endpoints then resized
780 cells (706 of them to a faster Vt) and added 12 buffers for 2.6 ps:
buffering stalls on wires read from the parasitics file (RSZ-0075). Hold
repair added 1,627 delay buffers (+5.7 ps at FF). In all 2,949 cells were
new or resized, 5,761 nets lost their wires, and 565 M7 port pins were
narrowed to 0.032 um with their nets unrouted. The full global route that
follows left 489 overflow in 480 gcells, most of it horizontal at the north
edge (y above 400 um), where the narrowed pins meet the die edge.

The worst paths after repair: reply stage 3's ``taken_q[1]`` to its
``down_data`` registers (-138.2 ps), through a 63.5 fF wire that costs
351.8 ps, with the capturing registers' clock 172.7 ps earlier than the
launching one's (721.0 against 893.7 ps); and ``u_test_ctrl.test_mode_seen``
into the tiles' ``fetch_rsp_data`` pins (-109.5 ps).

Route session
-------------

``flow/top/eco_route.tcl`` reads the repair session's database and routes
it in detail.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit, threads
     - what happened
   * - 1
     - ``f4887cf``, 10
     - 13 minutes into the first pass (40%), DRT-1231: pin ``SE`` of
       ``u_fetch_2.u_sram.u_bist.address[5]`` has no access point, as in
       ``top-route-18``. The session read the pin's name with its escapes
       removed, found no instance and stopped (status 1).
   * - 1, again
     - the same with the name read as the database gives it, 10
     - the same DRT-1231 at the same point; the five signal nets of that
       flip-flop (``D``, ``SI``, ``SE``, ``QN`` and its clock leaf) were
       listed, status 3, 22 minutes
   * - 2
     - ``f4887cf``, 10
     - with those five nets unrouted, no DRT-1231. Violations after each
       pass: 33,332 (36.3 min), 2,534 (38.0 min), 1,821 (7.6 min), 651
       (5.3 min); then DRT-0206 (checkConnectivity: the wires of net
       ``_18884_``, driven by ``_48334_``, no longer reached one of its
       pins) in the fourth pass's post-processing, and nothing was
       written; 1 h 35 min, up to 35.1 GB
   * - 3
     - ``8a15afd`` (three passes), 12
     - with the same five nets unrouted: 33,332 (32.9 min), 2,534 (28.9
       min) and 1,821 (6.1 min), the same counts as attempt 2 at ten
       threads; 1 h 22 min for the session, up to 35.8 GB. No antenna
       violation. ``eco.odb`` written

The first three passes on a database with routed nets route only the nets
without wires; from the fourth on, the router rips up any net near a
violation. The fourth pass of attempt 2 took the violations from 1,821 to
651 before it stopped, so the kept wires account for most of what the
three passes leave.

Of the 1,821 violations, 614 are shorts (201 on M2, 190 on M5, 91 on
M6, 83 on M3), 433 end-of-line keep-outs and 80 end-of-line spacing, 404 metal spacing (230 on M6)
and 286 cut spacing; 9 are on M7, where ``top-route-18`` had 869 at the
port pins. Total wire 2,354,990 um. The router did not report net
``_18884_`` open after the third pass; sign-off finds it open (below),
and DRT-0206 named it after the fourth pass of attempt 2.

Final stage and sign-off
------------------------

The final stage of commit ``8a15afd`` at twelve threads (6 minutes):
setup -150.8 ps at SS, hold -18.2 ps at FF and -3.6 ps at SS on its own
extraction; clock skew 219.5 ps at SS (latency 739.4 to 958.8 ps), 148.9
ps at FF. The picture ``runs/top_final.png`` is this run's.

``signoff run signoff/dispatch_top.toml -D top_dir=build/top19 --out
build/signoff/top_route19 -j 12 --record --only``, 27 minutes, with lock, design, size,
equiv, rtl, gatesim, structure, crossings, placement, macros, grid,
antenna, power, ir, lvs, corners, parasitics, slack, electrical and levels.
Left out for time: routing (79 minutes in ``top-route-18``), clocks, sdc,
constrained and exceptions (47 minutes there), and drc; bench, coverage
and mutants run in ``make ci`` on the same RTL.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  crossings    10 of 10 items passed, 145 s
   PASS  grid         7 of 7 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 496 s
   PASS  macros       19 of 19 items passed, 590 s
   FAIL  parasitics   0 of 3 items passed, 671 s
   OPEN  electrical   1 of 19 items passed, 673 s
   PASS  corners      14 of 14 items passed, 678 s
   OPEN  slack        41 of 54 items passed, 681 s
   PASS  gatesim      20 of 20 items passed, 883 s
   PASS  power        5 of 5 items passed, 958 s
   OPEN  lvs          5 of 7 items passed, 1117 s
   PASS  rtl          7 of 7 items passed, 1234 s
   PASS  ir           2 of 2 items passed, 1603 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       8 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dispatch_top (not signed off): 15 passed; failed: parasitics; open: lvs, slack, electrical; not applicable: antenna, record; not run: bench, coverage, mutants, frozen, routing, drc, clocks, sdc, constrained, exceptions, rebuilt, goals, faults

- slack: setup -150.8 ps at SS in func and mbist (279 endpoints, 11.41
  ns in all), from lock bank 3's ``update_side`` to bank 0's
  ``write_pending``: the capturing clock arrives at 716.9 ps and the
  launching one at 855.9 ps, and a hold delay cell (``hold56413``,
  ``HB4xp67``) on the ``update_side`` net, shared with hold paths, costs
  187.7 ps. Tile 6's ``scan_out[0]`` to the top's ``scan_out[12]`` misses
  by 146.2 ps (7 ports). Hold -18.2 ps at FF (9 endpoints, reply stage 3's
  data registers to the reply queue SRAM's write data), and -6.8 ps at SS
  and -3.9 ps at TT on ``axil_araddr[12]``.
- electrical: 294 pins over the slew limit at SS (worst 0.868 ns at
  ``_51847_/C``), 1 over the capacitance limit (23.45 against 23.04 fF).
- lvs: 234 shorts (one of them VDD to VSS), and net ``_18884_`` open
  (``_48335_/B1`` does not reach ``_48334_/Y``); parasitics fails on the
  same net.
- power 218.13 mW; static drop VDD 1.40% and VSS 1.84% against 1.9%.
  ``make check-flat-ir`` on this run's maps: VDD 1.40%, VSS 1.84% against
  2.4% (``runs/top_flat_ir_*.png`` are this run's).
- The parasitics row (``dispatch_top:parasitics``) was written while the
  run went on, so the run reports that check as failed, not open.
- ``--record`` wrote the top's figures of these checks to
  ``runs/signoff.csv``.
- Not run on these netlists: flat timing, the scan check and the R8 and
  R9 netlist runs (those passed on ``top-route-18``'s, and R8 there took
  2 h 43 min).

The checks left out, run later
------------------------------

``signoff run signoff/dispatch_top.toml -D top_dir=build/top19 --out
build/signoff/top_route19_rest -j 4 --only
routing,clocks,sdc,constrained,exceptions`` on the same files, 65 minutes
at four jobs beside the route stage of run ``top-route-20``; not recorded
with ``--record``:

.. code-block:: text

   OPEN  routing      2 of 34 items passed, 3069 s
   PASS  exceptions   3 of 3 items passed, 3897 s
   OPEN  clocks       30 of 33 items passed, 3898 s
   PASS  constrained  26 of 26 items passed, 3898 s
   PASS  sdc          31 of 31 items passed, 3902 s
   SIGNOFF PARTIAL dispatch_top (not signed off): 3 passed; open: routing, clocks; not run: ...

- routing: 1,840 router violations in the database, and net ``_18884_``
  open; the rules broken include end-of-line keep-out on M2 (217), M3
  (71), M4 (100), M5 (30) and M6 (15) and cut spacing on V3 to V6 (52, 36,
  143, 55). Total wire 2,354,990 um, 1,189,043 vias.
- clocks: clock pin slew 71.3 ps at TT against 60 ps on 105 of 13,241
  clock pins (worst ``u_reply_stage_3.down_data[149]``), in every mode;
  latency 795.1 ps at SS, skew 219.5 ps, port skew 49.6 ps.
- sdc, constrained and exceptions pass (18 exceptions over 1,264
  endpoints, 116,536 timed endpoints).
- drc, run afterwards on its own (``signoff run signoff/dispatch_top.toml
  -D top_dir=build/top19 --out build/signoff/top19_drc --only drc``, 28
  minutes beside the clock stage of run ``top-route-21``): FAIL, 90
  markers in 8 judged rules on the 361 of the die's 1,804 windows that the
  deck ran on (default seed). M4.S.2 20, V5.S.1-2-3 19, V6.S.1-2-3 18,
  M5.S.2 10, M4.AUX.3 (M4 bends) 8, V4.S.1-2-3 7, M4.S.1 6, M6.S.2 2, all in
  the spine (whether each lies at one of the router's violations was not
  read);
  606,674 markers in 17 rules that stock blocks break too are not judged.
  The SRAMs are black boxes taken as their LEF pins.

  .. code-block:: text

     FAIL  drc          3 of 11 items passed, 1677 s

Netlist checks on this run's netlists
-------------------------------------

The top's final netlist of this run (``build/top19/final.v``) with the
tile's final netlist, in a folder of their own (``NETCHECK=build/netcheck19``),
beside the clock and route stages of run ``top-route-21``:

- ``make check-scan-top``: ``SCAN SHIFT PASS``; 56,563 scan flip-flops,
  all on the 16 chains; 88 unscanned flip-flops in ``u_test_ctrl`` and 513
  in ``u_ijtag_network``, as listed; every chain as expected over 3,640
  shift cycles with the mask off and on; the planted fault found
  (``FAIL unscanned: pin D of u_test_ctrl.pin_reset_stage2$_DFF_P_ reads
  scan flip-flop u_reply_stage_2.down_data[34]$_DFF_P_``).
- ``make check-r9``: ``R9 NETLIST PASS`` (about 60 minutes). The IEEE 1687
  path is 3 bits after reset, 163 with the locking SIB open and after a
  wrong key, 3 with the key after the wrong key, after ``tck_rst_n``, a
  scan shift, ``ctl_rst_n`` and the trap bit, and 83 with the key after
  ``core_rst_n``, as on ``top-route-18``'s netlists; no port in test mode
  holds a table or decoy word.
- ``make check-r8``: ``R8 NETLIST PASS`` (93 minutes; on
  ``top-route-18``'s netlists it had not finished after 90). At the tile,
  ``TILE MASK PASS``: with the mask off the unload holds 40 microcode
  words, with it on none, and ``scan_out[0]`` reads 0 in all 2,787 shifts;
  its planted fault found. At the top: 168 table words loaded, 32 messages
  sent; with the locking SIB shut the unload holds no table or decoy word
  (9,037 unknown bits), in capture none (no unknown bit), with it open 296
  table words in 37 registers; in test mode no port value holds a table
  word and one holds a decoy word.

The failing setup endpoints, read again
---------------------------------------

An STA session on this run's final database and extraction (slow corner,
every endpoint below zero, one path each) splits the 279 failing
endpoints so:

.. list-table::
   :header-rows: 1

   * - start
     - endpoints
     - worst ps
     - hold cell in the path
   * - lock banks' ``update_side``
     - 47
     - -150.8
     - all, 185.3 ps on average
   * - ``u_test_ctrl.bist_run``
     - 79
     - -98.4
     - 38 of them, 168.0 ps on average
   * - ``u_test_ctrl.test_mode_seen``
     - 92
     - -111.6
     - none
   * - dispatcher's ``issue_payload``
     - 49
     - -47.0
     - none
   * - others (``busy``, ports)
     - 12
     - -66.3
     - 10 of them

All 95 endpoints with a hold cell in their path would pass without it.
The paths without one end at far tiles' inputs and SRAM inputs over wires
that the repair could not buffer again: on ``u_tile_6/issue_payload[4]``
the last net has 659 ps of slew and 220.7 ps of wire delay. The ECO stage
of run ``top-route-20`` answers both (``doc/flow.rst``, ECO).

The clock tree, read again
--------------------------

Register clock latencies at SS, on the tree's placement estimate (clock
stage of ``top-route-17``) and on this run's extraction:

- estimate: 747.7 to 895.0 ps, mean 787.9 ps; 1,512 registers arrive
  after 830 ps, 1,440 of them the scoreboard's ``payload_q``, all behind
  one branch (``delaybuf_212_core_clk``) that no earlier register shares,
  about 65 ps after the mean. The tree builder's balancing left them
  late, and the flow's gate balancing only delays early branches.
- extracted: 739.4 to 958.8 ps, mean 795.1 ps; routing moved latencies
  by -18.6 to +95.5 ps (7.2 ps on average), most at the die's west edge
  (+38.9 to +81.9 ps on average in the 50 um columns there).
- In the worst path the launching clock arrives at 855.9 ps and the
  capturing one at 716.9 ps with the 5% derates; without them, about 815
  and 755 ps. Of its 139 ps of skew about 80 ps is the derate on the
  roughly 750 ps of clock path that the two registers do not share: the
  tree splits at the clock port's second buffer, and each branch carries
  its own line of delay buffers (26 of them on the capturing branch)
  that balances the top's registers against the tiles' pins plus the
  tiles' own insertion delay (284.1 to 335.2 ps at SS in the
  tile's views).

Next
----

- Take the top from its floorplan with 0.032 um M7 pins (``make`` starts
  there): floorplan, placement and clock tree of the current commit have
  been run in ``build/top`` (the clock tree repeated ``top-route-17``'s:
  80,319 cells, skew 147.3 ps at SS on placement parasitics).
- The fourth and later detailed passes of the ECO stage: run them in a
  session of their own on the database that the first three write, so
  that a stop such as DRT-0206 keeps the first three passes' result.
- Clock skew: 214.4 ps at SS on the extracted routes against 147.3 ps
  after the tree; the tree is estimated on M6 while the router may take
  clock nets on M4 and M5. The worst path loses 172.7 ps to skew.
- Reply stage 3's select (``taken_q``) drives the multiplexers of its 513
  data registers over a wire of 63.5 fF.
