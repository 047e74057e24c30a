top-route-24: clock leaves split at the SRAM row
================================================

Run ``top-route-23``'s placement again through the clock tree and the
route stage, with one change to the clock stage (commit of this record):
a leaf whose buffer lies on one side of the SRAM row and which clocks
registers on the other side gets a buffer of the driver's size among those
far registers, so that one wire crosses the row instead of a branch for
each. The stage found four such leaves, among them the scoreboard leaf
that ``top-route-23`` routed with 260 um of guides for a 61 um span.

.. code-block:: text

   clock leaves across the sram row: 4 buffers

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-23``
     - this run
   * - clock tree: setup, hold, cells
     - -2.2 ps, +13.7 ps, 78,876
     - -2.2 ps, +13.7 ps, 78,878
   * - clock tree: skew at SS, worst clock pin slew
     - 85.2 ps, 90.2 ps
     - 85.2 ps, 72.5 ps
   * - route stage: clock repeaters
     - 28
     - 23
   * - second global route: overflow
     - 496
     - 520 (M3, M5, M7 vertical in the same band)
   * - global route: clock skew at SS, at FF
     - 268.6 ps, 210.7 ps
     - 153.4 ps, 110.6 ps
   * - global route: worst clock pin slew
     - 234.4 ps
     - 123.2 ps (``u_mem_rsp_3.data[59]``)
   * - global route, no repair: setup WNS, TNS
     - -335.8 ps, -67,925 ps
     - -358.2 ps, -66,811 ps
   * - global route, no repair: hold WNS, TNS
     - -149.0 ps, -27,875 ps
     - -47.8 ps, -16,327 ps

The worst hold path now runs between registers of the east neighbor stage
(``u_nbr_stage_2.out_data``). The overflow stays where it was: 505 of the
517 reported overflows are vertical, in the band at y 185 to 200 um under
the SRAM row, 295 of them at x 80 to 120 um. The run was not routed in
detail, since the overflow stands.

Trial: fetch units fenced into their channels
---------------------------------------------

The read data of each microcode SRAM runs from its pins in the channel to
the fetch unit's logic, most of which the placer put south of the row
(copy 1: 293 cells south, 89 north and 73 in the row), so the data for
the north tile crosses the south mouth twice. A trial in a scratch folder
fenced each fetch unit (about 455 cells) into its 8 um channel beside its
SRAM's pins, on a floorplan otherwise the same. Placement read -10.6 ps and
+13.9 ps with 69,397 cells (72,919 without the fences), but the route
stage's first global route overflowed 36,411 times (530 without), on every
layer from M2 to M7, so the fences are not in the flow and the trial was
stopped there.
