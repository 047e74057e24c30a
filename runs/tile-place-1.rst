tile-place-1: tile placed at LANES = 4
======================================

``make tile-place`` at ``LANES`` = 4 took the tile from RTL to a legal
placement with scan flip-flops swapped in and two chains stitched.

.. code-block:: text

   die_um 100.000 115.560
   setup_wns_ps 7.5
   setup_tns_ps 0.0
   hold_wns_fast_ps 13.9
   cells 51557
   cells_L 36.3%  cells_R 63.7%  cells_SL 0.0%

Synthesis gave 50,830 cells (45,591 without its buffers) against the
planned 25,000. A lane holds about 1,100 flip-flops (eight 64-bit registers,
the eight-instruction buffer, the pipeline and its memory request), and ASAP7
has no flip-flop with an enable, so every stored bit costs a flip-flop and a
multiplexer. The tile height follows from 58% utilization, so the tile is
100 x 115.56 um instead of about 60 um high, and the top grows with it.
``LANES`` stays at 4: three lanes a tile (38,465 cells at synthesis) miss the
throughput, as the specification derives, and five are larger still
(62,177).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells at synthesis
     - meets 2.5 cycles a message
   * - 3
     - 38,465
     - no (derived)
   * - 4
     - 50,830
     - yes, 1.922 measured
   * - 5
     - 62,177
     - yes (derived)

The two near-critical paths are the issue-cycle decode (``issue_lane_q`` to
the execute operand registers, +7.5 ps) and the branch compare that gates
the executed-instruction count (+12.5 ps). Both may need a register after
the clock tree adds skew.

Not run: clock tree, routing and every sign-off check but the early one,
which passed on the global-placement database in all three modes. The IR
figure (2.6 mV, 0.37%) is an estimate with a uniform toggle rate before the
clock tree.
