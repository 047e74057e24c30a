tile-route-2: tile routed to GDS, first sign-off run
====================================================

``make tile-views`` took the placed tile through clock tree, global and
detailed routing, fill, GDS and the LEF and Liberty views, and
``signoff run signoff/dispatch_tile.toml`` then gave SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps, SS)
     - setup TNS (ps)
     - hold WNS (ps, FF)
     - overflow or violations
     - cells
   * - place
     - +7.5
     - 0
     - +13.9
     -
     - 51,557
   * - clock tree, repaired
     - -0.8
     - -2.0
     - +13.5
     -
     - 52,834
   * - global route, repaired
     - +1.1
     - 0
     - +15.0
     - 0 overflow
     - 52,900
   * - detailed route, extracted
     - -42.7
     - -1,876
     - +12.0
     - 0 router violations
     - 52,900

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   cpu time = 04:53:26, elapsed time = 01:16:37
   238.3 ^ issue_lane_q[1]$_DFF_P_/CLK        (launch clock arrival)
   204.0   capture clock network delay, g_lane[2].u_lane.mem_request_wdata[24]
   -42.7   slack (VIOLATED)

Clock: insertion 218 ps at SS, skew 61 ps at SS, port skew 41.9 ps against
55.5, clock pin slew 50 ps at TT against 60. Eighteen sign-off checks passed,
among them equiv, rtl, lvs, routing, crossings, coverage and bench.

Failing items and causes, as read from the reports:

- slack setup/func/SS, -42.7 ps: the lane flip-flops behind the lane clock
  gates are clocked 35 to 45 ps before the ungated tile interface
  registers, because the tree builder balances gated against ungated
  branches coarsely. A post-route repair tried on the extracted database
  made it worse (-146 ps) and is not in the flow.
- electrical: 25 pins over the slew limit at SS (worst 336 ps against 320);
  there is no slew repair after routing yet.
- drc V1.S.3: 70 markers, mostly at flip-flop and small-gate pins; the
  cause is not found.
- slack in mbist and output_setup in shift and mbist: ``code_mask`` has no
  case analysis in the mbist SDC, and ``code_mask`` to ``scan_out[0]`` is a
  combinational path with half the period budgeted on each side.
- structure: ``fetch_req_lane[2]`` and ``mem_req_lane[2]`` are constant at
  ``LANES`` = 4 and ``test_mode`` is unread.
- gatesim, power and ir stopped: synthesis splits bus ports into bits, so
  the netlists lack the RTL's port names.
- mutants 24 of 30 (this run's bench was older than mutants-3), and no
  ``runs/signoff.csv`` row.

Picture: ``tile_final.png``.
