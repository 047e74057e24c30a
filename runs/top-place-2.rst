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

   die 400.000 x 344.520 um, spine 124.20 um
   setup_wns_ps -265.4   setup_tns_ps -5436.5   hold_wns_fast_ps -3.9
   cells 123610  cells_SL 22.9%
   overflowing M4 or M6 gcells over SRAMs: 0
   VDD worst-case IR drop 1.70 %   VSS 1.76 %   (typical corner, estimate)

The spine check (the review finding R11) holds: no M4 or M6 gcell over an
SRAM overflows, and the busiest column (x = 167 um) uses 1,760 of 1,899
usable M4 tracks.

The worst paths, read from the report:

- ``u_test_ctrl.pin_reset_stage2`` to ``axil_wready`` (-265 ps). The core
  reset is retimed on ``core_clk`` and gates the AXI4-Lite readies, so the
  path launches at the ``core_clk`` edge in mid ``ctl_clk`` period and must
  reach a pin with a 50% output budget. The gate has to move behind a
  ``ctl_clk`` register.
- ``u_mem_stage_1`` holding entries to its data register (-252 ps): the
  column stage's merge of three inputs is too deep for one cycle with the
  wire across a column.
- ``u_nbr_stage_2`` to ``nbr_out_data`` (-242 ps): stage 2 sits a fifth of
  the width from the east edge, and the 45% output budget leaves too little
  for that wire at SS. The stage must move closer to the edge.

The top's own logic is 123,610 placed cells against the planned 18,000 (the
scoreboard alone is about 20,000, and the chain stages about 23,000), which
also fails the sign-off size bar of 1.5 times the locked 36,000 cells. IR
figures are estimates with the SRAM power of the specification and uniform
activity; the power virus's activity has not been applied yet.
