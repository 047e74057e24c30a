top-clock-1: port window and clock pin slew at the top
======================================================

Sign-off holds the registers on port paths within 5% of the period
(55.6 ps) of the register mean at every corner, and clock pins to 60 ps of
slew at the typical corner. This run measured both on copies of the
placement and clock tree of ``top-route-11`` (commit ``3ebaa36``) with the
flow's own scripts at four threads, and tried repair steps on them. The
figures are the flow's measurement, which steers the flow; sign-off was not
run on these databases.

Causes
------

After the tree, on placement parasitics, one port register was outside the
window (``u_nbr_stage_2.out_data[439]``, -57.1 ps at SS) and 60 clock pins
were over 60 ps at TT:

- 43 dispatcher stage-3 registers behind one gate and 12 registers of reply
  stage 3, 30 to 97 um from their leaf buffers (61 to 102 ps);
- four scan lockup latches, placed on their chains 90 to 148 um from their
  leaf (up to 146.5 ps).

The builder also left 21 registers on branch nets that mainly drive
buffers, one buffer ahead of the leaves around them, and about 60 gated
scoreboard branches 30 to 75 ps after the ungated registers, which raise
the register mean.

On global route parasitics of the same tree, 258 port registers were
outside the window at SS, all of them the egress's output registers, 149 to
169 ps late. The router took the long clock nets towards the east end on M4
and M5 and around congestion, where the estimate assumes M6:

.. code-block:: text

   delaynet_59_core_clk  148 um  guides M4 126 um, M5 111, M6 43, M7 40
                         wire delay 107 ps (about 10 estimated)
   loads 80 to 120 um from their driver: +27 ps on average, up to +119

Repair steps
------------

At the clock stage, after the gates are balanced: registers on branch nets
move to the nearest leaf; a group of clock pins over 60 ps gets a buffer of
the leaf's size from the net above (within 60 um) or a repeater halfway;
port registers more than 30 ps early get a delay buffer. At the route
stage, after the first global route: each clock wire slower than 30 ps at
SS and each clock pin over 60 ps gets a repeater halfway, and an
incremental global route routes the changed nets.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clock stage: port window at SS, FF, TT (ps)
     - -57.1, -33.5, -42.0
     - -27.7, -16.4, -20.4
   * - clock stage: worst clock pin slew at TT (pins over 60 ps)
     - 146.5 (60)
     - 53.6 (0)
   * - clock stage: setup WNS at SS (ps)
     - -10.4
     - -1.1
   * - clock stage: hold WNS at FF (ps)
     - -48.7
     - -48.7
   * - global route: port window at SS, FF, TT (ps)
     - +176.6, +156.7, +165.0 (291 registers out)
     - -33.7, +26.0, +27.6 (none out)
   * - global route: worst clock pin slew at TT (pins over 60 ps)
     - 124.5 (56)
     - 54.9 (0)
   * - global route: hold WNS at FF (ps), TNS
     - -124.0, -36,336
     - -71.1, -3,906
   * - global route: setup WNS at SS (ps)
     - -270.3
     - -297.3

The clock stage's step added 23 buffers, and the route stage's 24
repeaters on 20 drivers. Setup at global route got worse by 27 ps because
the late capture clocks had been lending it time. The steps are in
``flow/top/clock_repair.tcl``, called from the clock and route stages.

Not run: detailed routing, extraction and sign-off of these databases.
Tried and dropped: moving late gates one level up (225 ps of slew at the
gates' clock pins), and repeaters on every clock net over 60 um at
placement (923 pins over the slew limit at SS). The tile clock pins, at 48
to 50 ps at TT behind ``BUFx2`` delay buffers, were left as they are. The
placement stage's hold repair stops at -70.4 ps on a scoreboard
``payload_q`` scan input in both cases.
