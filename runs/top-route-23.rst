top-route-23: the top on the mended RTL, to the route stage
==========================================================

The first top on the RTL of commit ``0988a2e`` and on the views of run
``tile-route-5``, made by ``make build/top/final.odb`` at twelve threads
from an empty ``build/top``, on the floorplan of run ``top-route-22``.
Synthesis gave 49,602 cells (49,215 before); the IEEE 1687 network's status
filter adds most of the difference. The placement stages ran while the
tile's sign-off run and a CI run on a clean clone shared the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - ``top-route-22``
   * - floorplan (utilization 60.3%)
     -
     -
     - 49,649
     - 49,262
   * - global placement
     - -512.1
     - -30.6
     - 62,791
     -
   * - placement
     - +1.8
     - +13.9
     - 72,919
     - -2.3, +13.6
   * - clock tree
     - -2.2
     - +13.7
     - 78,876
     - -4.3, +13.7
   * - route stage, global route parasitics, no repair
     - -335.8
     - -149.0
     - 78,904
     - -218.8, -45.2

After the clock tree the skew was 85.2 ps at SS and 54.4 ps at FF
(``top-route-22``: 112.9 ps at SS), with the worst clock pin slew 90.2 ps
at SS on ``u_msg_dispatch.u_scoreboard.payload_q[2968]``.

Route stage
-----------

- First global route: 530 overflows (M3 155, M5 242, M7 121), against
  719.
- 28 clock repeaters on slow clock wires (17 before).
- Second global route: 496 overflows in 335 gcells, against 697 in 427.
  The stage left 306 overflowing gcells unrepaired, as designed.

510 of the 520 overflows in the congestion report are vertical, all in a
band at y 190 to 200 um along the SRAM row's south edge:

.. list-table::
   :header-rows: 1

   * - x (um)
     - overflow
   * - 80 to 120 (south mouth of microcode copy 1's channel)
     - 277
   * - 280 to 320 (copy 2)
     - 107
   * - 40 to 80
     - 74
   * - 220 to 260
     - 26
   * - 320 to 360
     - 25

The nets named in those gcells are mostly the microcode SRAMs' read data
(``u_fetch_1.u_sram.macro_rd`` 1,148 times, copy 2 613, copy 0 554,
copy 3 235) and write data (``u_fetch_1.u_sram.macro_wd`` 400 times,
copy 3 138). The SRAMs' pins lie on their channel edges on M4, and their
obstructions cover M1 to M4 only, so the read data leaves each channel
southward through its mouth to the fetch unit's logic below the row.

On the global route the clock skew rose to 268.6 ps at SS and 210.7 ps at
FF, with clock pin slew up to 234.4 ps at
``u_msg_dispatch.u_scoreboard.payload_q[2872]``. Its leaf net
``clknet_2_1__leaf__37247_``, a branch below a clock gate, drives eight
scoreboard registers at y 190.6 to 251.6 um from a buffer at (128.0,
256.8) um, so it crosses the SRAM row of microcode copy 1, and its global
route runs 260 um of guides for a span of 61 um. The worst hold paths
(-149.0 ps) are between scoreboard registers on such leaves, whose capture
clock arrives 205 ps after the launch at FF. The worst setup path
(-335.8 ps) runs from the test controller's ``forced_reset`` through the
code masking into tile 1's ``fetch_rsp_data[152]``, where a ``BUFx3``
drives 50.8 fF of estimated wire with 316.9 ps of delay.

Detailed routing was started and stopped after five minutes: with 306
overflowing gcells and the clock as above, a routed database of this
placement would not have served the ECO stage. This run has no routed
database, GDS or sign-off run.

Placement global route
----------------------

``make build/top/groute.odb`` ran afterwards. A comment in the shift-mode
SDC had changed since the chain started, so ``make`` ran global placement
again. It gave the same figures, and the placement stage's key did not
change, so the placement above stands. The placement global route
overflowed 159 times (``top-route-22``: 286), and the spine check stopped
the stage, as it must:

.. code-block:: text

   Total         12645653       4205825           33.26%             2 /  7 / 159
   Error: groute.tcl, 118 spine: 5 horizontal overflow gcells over SRAMs

Trial
-----

The clock tree stage was run once more in a scratch folder with the tree
builder's ``-obstruction_aware`` option added, on the same placement. It
gave the same figures as the stage above (skew 85.2 ps at SS, clock pin
slew 90.2 ps, 78,876 cells), so the option does not keep the leaves off
the SRAM row, and the flow does not use it. Its route stage was stopped.

Two causes stand open for the next run: the microcode channels' south
mouths (read and write data of every copy) and clock leaves that the tree
builder draws across the SRAM row.
