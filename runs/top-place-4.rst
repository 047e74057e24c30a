top-place-4: a taller spine, spread edge pins and a trial clock tree
===================================================================

The top was resynthesized from the RTL of commit ``7e76193`` (51,996 cells)
and placed with the tile's routed views (run ``tile-route-3``) on the
floorplan of commit ``f3a637b``: spine 175.50 um (from 160.38), die
400.00 x 382.86 um, bumps 8 x 8 at 50 um from (25.00, 16.43) um, memory
pins over tiles 4 and 6 (x = 200 to 398 um, from 300 to 398), AXI4-Lite
pins from x = 100 um and test pins to x = 300 um on the south edge. The
floorplan reads 68.3% of the spine's rows (71.1% before).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - note
   * - global placement, first
     - -733.9
     - -47.7
     - 62,728
     - paths from the test controller through the tiles' ``scan_en`` pins
   * - global placement, setup cut through ``scan_en``
     - -188.2
     - -41.9
     - 63,121
     - reply chain from tile 7 to ``u_reply_stage_0``
   * - placement
     - +3.7
     - +13.9
     - 68,260
     - 69.3% of the rows
   * - trial global route (clocks left out)
     -
     -
     -
     - 1,474 overflow, 31 horizontal gcells over the SRAMs
   * - trial clock tree, before repair
     - -459.1
     - -138.6
     - 67,097
     - mean insertion 718 ps at SS

The flow leaves ``scan_en`` free so that the shift paths get hold repair,
and the tiles' views give their ``scan_en`` pin a setup arc of 1,150 ps,
which only the shift mode's 10 ns period has to meet. The flow now cuts
setup through those pins in a constraint file of its own (sign-off's case
analysis holds them at 0 anyway), and the func SDC gives ``code_mask`` into
the tiles two cycles (see *Constraints* in the flow document).

Global routing with the clocks left out (27.5 minutes at four threads):

.. code-block:: text

   M2   1538478   730070   47.45%   2 / 1 / 32
   M3   2008162   973329   48.47%   0 / 3 / 359
   M4   1534290   708412   46.17%   1 / 1 / 14
   M5   1611393   679381   42.16%   0 / 4 / 415
   M6   1221366   397208   32.52%   2 / 1 / 449
   M7   1531358   422826   27.61%   0 / 3 / 205
   Total 9445047  3911226   41.41%   5 / 13 / 1474
   horizontal overflow gcells in the spine over SRAMs: 31

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-place-3``
     - this run
   * - overflow, all layers
     - 4,728
     - 1,474
   * - horizontal overflow gcells over the SRAMs
     - 215
     - 31
   * - vertical overflow over tile 6, under the memory pins
     - 1,130
     - 1

What remains lies in three places: vertical in the message pins' channel
west of the queue (x = 0 to 25 um, 467), vertical in the south band at
x = 50 to 125 um around the neighbor stage and the west microcode channels
(457), and one horizontal step at many north and south edge pins over the
tiles, where no horizontal capacity exists (about 400). The west SRAM group
now starts at x = 24 um. Review finding R11 is not met.

The trial clock tree (stock builder, tiles as sinks with their views'
insertion delay) balanced the registers to the tiles' clock paths and
inserted 313 delay buffers on the way: the top's registers arrived at a
mean of 718 ps at SS (434 ps at FF), while the tile clock pins arrived at
298 to 350 ps, which with 282 to 338 ps inside a tile left the tiles'
registers about 130 ps ahead. Hold then failed by 138.6 ps on 11,372
endpoints, the tile outputs into the top's registers. ctl_clk's own tree
arrived 510 ps ahead of core_clk, and a delay buffer at its root moves it
17 to 40 ps. The SRAMs, each on a buffer of its own from the net above the
nearest register leaf, were no longer late.

Worst setup paths after the trial tree (before repair):

.. code-block:: text

   -459.1  core_rst_n to u_ijtag_network.u_core_reset_sync.stage1 (tck), bus-skew bound
   -188.8  u_tile_7/reply_valid to the reply chain's clock gate _73923_/ENA
   -145.4  u_test_ctrl.test_mode_seen to u_tile_7/fetch_rsp_data[243]

The clock stage now delays each tile clock pin to the register mean less
the middle of the tile's insertion delay, closes the ctl_clk gap several
buffers a round, and the SDC bounds ``core_rst_n`` to tck, which reaches it
only through a reset synchronizer, by one tck period. The clock gate on the reply chain keeps
its early clock: its enable runs through the ready ripple of all four
columns, and the gate is clocked about 190 ps before its registers.

Not run on this placement: detailed routing and sign-off. The trial tree
was stopped during its hold repair.
