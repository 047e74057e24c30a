top-place-2: top placed and globally routed on the spine floorplan
==================================================================

The top was synthesized once, from an early state of the RTL, and that
netlist was placed again after each floorplan change, so the figures below
do not include the later RTL changes (AXI4-Lite ready retiming, fair chain
arbitration, dispatcher timing work). The current RTL synthesizes to 107,886
cells, 9,175 of them buffers, in the CI run of the commit that adds this
record. The top was placed with eight provisional tile abstracts of the placed tile's
size and pins, and the eleven SRAMs on the spine, and then routed globally to
check the spine's track count at every SRAM column.

.. code-block:: text

   die 400.000 x 344.520 um, spine 124.20 um, bumps 8 x 7 at 50 um from (25.00, 22.26) um
   placed:       setup_wns_ps -267.0  setup_tns_ps -793.5  hold_wns_fast_ps 14.0
                 worst core_clk setup slack +17.7 ps
   global route: setup_wns_ps -590.1  setup_tns_ps -51524.6  hold_wns_fast_ps -4.9
   cells 123141  cells_SL 23.0%
   horizontal overflow gcells in the spine over SRAMs: 5767
   VDD worst-case IR drop 1.70 %   VSS 1.76 %   (typical corner, estimate)

The spine check (the review finding R11) fails. The route guides cross the
middle of the spine with 3,400 to 4,700 nets on each of M2, M4 and M6, about
three times the long buses that the spine height was derived for, and most
of them belong to the top's own logic. A 189 um spine cut the overflow over
the SRAMs to 1,014 gcells but did not clear it. Ports that cross a tile on
M7 to the north and south edges also overflow, because the router puts
their vertical runs on M3 and M5 over the tiles. An earlier route of this
floorplan, counted on M4 and M6 gcells only, had reported none; the count
above covers every layer.

The worst paths, read from the report:

- ``u_test_ctrl.pin_reset_stage2`` to ``axil_wready`` (-265 ps), the only
  setup misses at placement. The core
  reset is retimed on ``core_clk`` and gates the AXI4-Lite readies, so the
  path launches at the ``core_clk`` edge in mid ``ctl_clk`` period and must
  reach a pin with a 50% output budget. The gate has to move behind a
  ``ctl_clk`` register.
- With global-route parasitics, ``u_mem_stage_1`` holding entries to its
  data register (-252 ps in an earlier route): the column stage's merge of
  three inputs is too deep for one cycle with the wire across a column.
- With global-route parasitics, ``u_nbr_stage_2`` to ``nbr_out_data`` (-242
  ps in an earlier route): the detours around congestion lengthen the wire
  from stage 2 to the east pins beyond the 45% output budget.

The top's own logic is 123,610 placed cells against the planned 18,000 (the
scoreboard alone is about 20,000, and the chain stages about 23,000), which
also fails the sign-off size bar of 1.5 times the locked 36,000 cells. IR
figures are estimates with the SRAM power of the specification and uniform
activity; the power virus's activity has not been applied yet.
