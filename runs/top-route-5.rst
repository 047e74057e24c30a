top-route-5: the top's first pass through its clock tree and routing
====================================================================

The top was placed on the floorplan of commit ``862870d`` (tile columns at
0, 100.08, 200.16 and 300.24 um, die 400.24 x 382.86 um, spine 175.50 um,
bumps 8 x 8 at 50 um from (25.00, 16.43) um) with the tile's routed views
of run ``tile-route-3``, and taken through the clock tree of commit
``707400f`` at eight threads and the route stages of commits ``3d2c387`` to
``aed66d8`` at ten threads (global) and eight (detailed). The detailed route
was started by hand from the saved global route, because the keys of the
earlier stages had changed with the move of the flow's scan cuts into
``flow/top/flow.sdc``, which sets the same constraints in the flow. The tile columns moved off the 100 um step
after a first detailed route stopped at pin access (DRT-0073) on six tile
pins of the copies at x = 100, 200 and 300 um: a 100 um step is off the M3
(0.036 um) and M5 (0.048 um) tracks on which the tile's pins lie. A pin
access run with the columns on the shared 0.144 um grid found an access
point for every macro pin (``macroNoAp = 0``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - note
   * - placement
     - +2.6
     - 0
     - +13.6
     - 68,466
     - 69.2% of the rows
   * - clock tree, before repair
     - -233.5 (trial on the 100 um step)
     -
     - -121.0
     -
     - mean insertion 699 ps at SS
   * - clock tree, after repair
     - -131.7
     - -6,137.9
     - -47.3
     - 77,614
     - 9,240 hold buffers
   * - global route, two rounds
     - -209.7
     - -20,666.3
     - -79.8
     - 77,614
     - 7,034 overflow, 3,925 gcells

Clock tree at the end of the stage:

.. code-block:: text

   slow_latency_mean_ps 713.1   slow_skew_ps 146.7
   fast_latency_mean_ps 430.9   fast_skew_ps 107.7
   clock_pin_slew_max_ps 157.4
   ctl_clk: 8.1 ps ahead of core_clk after its root delay (17 to 40 ps a buffer)
   tile clock pins: 32 to 64 ps early before their delay buffers, within 22 ps after

Worst setup paths after the tree, all on the spine's chains, whose ready
ripples through the four columns in one cycle:

.. code-block:: text

   -131.7  u_tile_6 (reply_valid) to the reply chain's clock gate _73923_/ENA
   -131.3  u_msg_dispatch.u_dispatcher.s3_key[25] to g_bank[0].u_bank.update_valid
   -129.8  u_msg_dispatch.u_dispatcher.s3_key[25] to u_dispatcher.busy[10]

A clock gate is clocked about 190 ps before its registers, so an enable
that ends the ready ripple loses that much; the paths met at placement
with ideal clocks (+2.6 ps). The remaining hold misses are scan shift
paths between neighbouring flip-flops (``SI`` pins), which the flow times
at the functional period because it frees ``scan_en``.

Routing. Three attempts decided the route stage as it stands:

- With 50, then 5, rounds against congestion the global router dropped one
  clock net's non-default rule at a time and started its rounds again each
  time (16 nets in 13 minutes). The rules now come off every net first
  (365 nets), and the route takes two rounds (2 minutes).
- ``detailed_route -top_routing_layer`` is refused by this version
  (DRT-0510); ``set_routing_layers`` holds the router to M7.
- The first detailed pass (ten threads) had over 22,000 violations at a
  third of the die after ten minutes and used 30 GB. The stage now starts
  from the saved global route. Its first pass, at eight threads, took 36
  minutes and ended with 83,880 violations (29.8 GB), and the second was
  heading for 45 minutes, so this pass stops after the first.

The detailed route (by hand from ``route_global.odb`` with
``flow/top/droute.tcl`` at ten threads, commit ``4f7850d``) ran two passes in 64 minutes at up to 32.6 GB: 83,880 violations
after the first and 38,322 after the second, 2,226,887 um of wire. The ECO
stage, whose repair is off in this pass, was not run: the final stage read
a copy of the routed database as ``eco.odb``. The final stage wrote the GDS
with the tile's layout merged in (``top_final.png``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - router violations
   * - global route (estimate)
     - -209.7
     - -20,666.3
     - -79.8
     - 7,034 overflow
   * - final, extracted
     - -283.5
     - -25,514.5
     - -87.0
     - 38,322

The top's function checks pass on the bench of commit ``6f59700`` (bench 15
of 15, coverage 97.1% of lines and 96.6% of branches, mutants 27 of 30 and
18 of 20 in control, run with ``--only lock,design,bench,coverage,mutants``).

Sign-off run on the routed top (40 minutes, ``signoff run signoff/dispatch_top.toml
-j 14 --only`` every check but bench, coverage, mutants and drc, which
ran in their own run or were left out for time; commit ``4f7850d``):

.. code-block:: text

   PASS  lock, design, size, placement, crossings, structure, grid, macros,
         parasitics, corners, power, exceptions, constrained, sdc
   FAIL  slack       setup/func/SS -0.28354 ns, s3_key[25] to g_bank[0].update_valid, 466 of 33474 endpoints
                     output_setup/func/SS -0.12774 ns, u_tile_6/scan_out[0] to scan_out[12]
                     hold/func/TT -0.046517 ns, issue_valid[4] to u_reply_stage_0.down_data[55]/SI
   FAIL  electrical  slew/func/SS: 1614 pins over; worst _40386_/A 1.62 ns (at most 0.32)
   FAIL  clocks      port_skew/func/SS/core_clk 0.128 ns (at most 0.05555); clock pin slew 173.5 ps at TT on 73 pins
   FAIL  gatesim     final/test=lsib: axil_bvalid with no write waiting, after the scan shift
   FAIL  rtl         68 of 13250 registers' next states differ; the 16 rewired tile scan_in pins
   FAIL  lvs         1934 shorts
   FAIL  ir          drop/VDD 2.1151 % (at most 1.9); drop/VSS 2.3239 % (at most 1.9)
   FAIL  routing     3 of 41 items passed: 37,493 router violations (Cut_Short/V2 206, ...)
   OPEN  equiv       5 of 6 items passed; macros: the 16 rewired tile scan_in pins (tool: row)
   PASS  levels      1 of 1 items passed (the tile's SIGNOFF PASS on the same GDS and RTL)
   ERROR goals       no bench figures in this run; bench ran in its own run (1.957 and 8 cycles)
   SIGNOFF FAIL dispatch_top: 15 passed; failed: gatesim, rtl, routing, ir, lvs, slack, clocks,
         electrical, goals; open: equiv; not run: bench, coverage, mutants, drc, record
   figures: power_mw=220.15 setup_slack_ns=-0.28354 hold_slack_ns=-0.086978 wire_length_um=2.2269e+06

The drop peaks at the port buffers beside the west and east edges (x = 4.8
and 399.4 um), 20 um beyond the outer bump columns. The flat drop (the
top's map at each tile copy added to the tile's own) is 2.12% on VDD and
2.32% on VSS against 2.4% (``make check-flat-ir`` with the top's map of this
run; ``top_flat_ir_VDD.png`` and ``top_flat_ir_VSS.png``). The gatesim miss
is the AXI4-Lite registers' known gap: a change of ``test_mode`` does not
reset them, so the state that the scan shift leaves in them outlasts the
bench's window. The 68 registers that rtl finds different were not read
further in this session.
