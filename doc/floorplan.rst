Top floorplan
=============

``dispatch_top`` is a rectangle of two rows of four tiles with a spine
between them. The tiles abut one another and the spine, so that every tile
sits on the same 100 um period of the bump array, and every tile's pins face
the spine. A band of 2.16 um lies between each tile row and the die's edge. The spine holds the eleven SRAMs in one row along its centre line
and the top's own logic in the bands above and below that row. The scripts
are ``flow/top/floorplan.tcl`` and ``flow/top/pdn.tcl``, with the sizes in
``flow/top/setup.tcl``. Objects are found by query (tiles as ``u_tile_N``,
SRAMs by master and wrapper path), and no macro is placed by the automatic
macro placer.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - size or place
     - rule
   * - tile
     - 100.00 x 103.68 um
     - from the tile floorplan, width a multiple of 100 um
   * - north tiles 0, 2, 4, 6
     - R0, lower edge at y = 331.34 um
     - pins on their south edge face the spine
   * - south tiles 1, 3, 5, 7
     - MX, lower edge at y = 2.16 um
     - mirrored, so their pins face the spine too
   * - tile 2k and 2k+1
     - x = 100.08k um (on the 0.144 um grid of the tile's M3 and M5 pin tracks)
     - one column, fed by microcode copy k
   * - spine
     - y = 105.84 to 331.34 um (225.50 um, 835 rows)
     - see *Spine height*
   * - die
     - 400.24 x 437.18 um
     - two tiles, the spine and the two edge bands high, no channel between tiles
   * - core rows
     - x = 0.54 to 399.44 um, in the spine only
     - rows stop 1.08 um from an SRAM and 0.54 um from a tile edge

The die height follows the tile. A tile of height T gives a die of
2T + 225.50 + 2 x 2.16 um, and the scripts read T from the tile's LEF view.

The edge bands carry no rows and no straps below M7. The memory, control
and test ports have their M7 pins on the north and south edges, and the
global router takes many of their nets a few gcells sideways along the
edge before they turn down M7 over a tile. With the tiles at the die's
edge those moves met the tiles' obstructions (412 of the 641 router
violations of run ``top-route-20``) or, with the tile rows blocked up to
the edge, the blockage (1,056 of 1,132 in run ``top-route-21``). A band of
eight rows gives them M2 to M6 tracks clear of the tiles.

Spine height
------------

The top can route west to east only in the spine, because a tile blocks M1
to M6 and M7 runs north to south. Every bus that runs along the spine
therefore crosses each column boundary on M4 or M6. Over an SRAM, M1 to M4
are blocked across its 46.8 um height, and M6 also carries supply straps.
With about 52% of the raw tracks usable by long buses, a spine of height H
offers

.. math::

   0.52 \left( \frac{H}{0.064} + \frac{H - 46.8}{0.048} \right)

tracks at an SRAM column. The buses, with the widths of the RTL, cross the
column boundaries as follows.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - x = 100 um
     - x = 200 um
     - x = 300 um
   * - neighbor bus, stage 1 to stage 2 (data and valid)
     - 513
     - 513
     - 513
     - 513
   * - issue bus (8 valid, lane, start, length, payload)
     - 286
     - 286
     - 286
     - 286
   * - memory request chain link (valid, ready, write, tag, address 47:3, data)
     - 118
     - 118
     - 118
     - 118
   * - memory response broadcast (valid, tile, lane, data)
     - 135
     - 135
     - 135
     - 135
   * - reply chain link (valid, ready, data)
     - 258
     - 258
     - 258
     - 258
   * - first-row fetch (valid per copy, odd, lane, row)
     - 14
     - 11
     - 12
     - 11
   * - microcode load (request, write, address, data, done, read data)
     - 79
     - 76
     - 77
     - 44
   * - ``EXEC_LIMIT``
     - 16
     - 16
     - 16
     - 16
   * - ``done`` and ``done_error`` of the tiles on the far side
     - 64
     - 16
     - 32
     - 16
   * - BIST run, status and fail address (13 an SRAM)
     - 143
     - 26
     - 65
     - 26
   * - message header to the scoreboard and dispatcher
     - about 50
     - 50
     -
     -
   * - resets and test controls
     - 4
     - 4
     - 4
     - 4
   * - total
     -
     - 1,509
     - 1,516
     - 1,427

The issue register takes the payload from the queue SRAM at the west end.
If it is placed east of x = 100 um, the payload crosses that boundary twice
(256 bits more), which gives 1,765 tracks there. Solving the expression for
the largest total, 1,516 tracks, gives H = 106.7 um, and for 1,765 tracks
H = 119.8 um.

The first global routes showed that the buses are not all that crosses a
column. The top's own logic adds local nets across every column boundary
(3,473 nets crossed x = 119 um at placement, against 1,765 bus bits), and
the logic gathers in the bands next to the SRAMs that it serves. At
124.20 um the route overflowed on 5,767 gcells over the SRAM columns with
the first netlist, and the spine was raised to 160.38 um, which offers
2,532 tracks at an SRAM column by the expression (run ``top-place-3``).
That route still left 1,400 overflow in the spine, most of it vertical at
the west end, with the spine's rows 71% full, and the spine was raised to
175.50 um (68% at the floorplan).

The first routed pass on 175.50 um (run ``top-route-5``) left 7,034
overflows after the clock tree and 38,322 router violations, with the
spine's rows 69% full after placement. The spine was raised by one bump
pitch to 225.50 um, which keeps every tile on the bump rows that it had.
The rows are then 61.5% full after placement, and the global route of the
placed top left 1,332 overflows against 1,474 (run ``top-place-6``), so
the height relieves the cell density more than the tracks. Spreading the
west and east pins evenly and widening the microcode copies' pin channels
to 10 um raised the overflow to 5,463 (run ``top-place-7``), most of it
beside microcode copy 0 on the reply data of tiles 0 and 1 and on the
copy's read data, and both changes were taken back.

Note that the same expression gives 104.3 um for the 1,470 tracks that were
first estimated, not 112 um (112 um offers 1,616 tracks).

The spine also holds the top's cells. Synthesis gives about 15,100 um2 of
cells and global placement 18,600 um2, against 31,900 um2 of rows in a spine
of 124.20 um (58%). At 115 um the rows would be 28,200 um2, and global
placement needed a density of 0.66 there. The first global route holds the
height to the track count at each SRAM column (review finding R11), and
``reports/spine_tracks.rpt`` lists the tracks and the nets that cross
x = 100, 200 and 300 um and the centre of every SRAM.

SRAM row
--------

The row lies on the spine's centre line (y = 218.59 um). The west half faces
its pins west (R0) and the east half east (MY), so each pin edge has a
channel of its own and no channel is shared by two pin edges. Each pin
channel is 7 to 8 um wide, room for about five hold buffers an input, and no
gap between SRAMs is wider than 10 um. Microcode copy k lies in tile
column k. After the tree, the global route overflows at the south mouths of
the microcode copies' channels, where each copy's 521 pins on M4 leave an
8 um channel (run ``top-route-17``). Microcode channels of 12 um, taken
from the handler table's and lock banks' channels, cleared those mouths at
placement (run ``top-place-8``). In the full pass with them and the queue
2 um further west (run ``top-route-16``), the queue's read data left its
channel southward and overflowed the channel's south mouth, 1,783 after the
tree, so the row was kept as it is.

.. list-table::
   :header-rows: 1

   * - SRAM
     - macro
     - x (um)
     - y (um)
     - orientation
     - pin channel
   * - message queue
     - fakeram7_64x256
     - 24.00 to 57.25
     - 195.22 to 242.02
     - R0
     - 0 to 24 um, west
   * - microcode copy 0
     - fakeram7_64x256
     - 65.25 to 98.50
     - 195.22 to 242.02
     - R0
     - 8 um, west
   * - microcode copy 1
     - fakeram7_64x256
     - 106.50 to 139.75
     - 195.22 to 242.02
     - R0
     - 8 um, west
   * - handler table
     - fakeram7_256x32
     - 146.75 to 155.11
     - 197.66 to 239.66
     - R0
     - 7 um, west
   * - lock bank 0
     - fakeram_256x64
     - 163.11 to 179.83
     - 197.66 to 239.66
     - R0
     - 8 um, west
   * - lock bank 1
     - fakeram_256x64
     - 187.83 to 204.55
     - 197.66 to 239.66
     - R0
     - 8 um, west
   * - lock bank 2
     - fakeram_256x64
     - 210.55 to 227.27
     - 197.66 to 239.66
     - MY
     - 8 um, east
   * - lock bank 3
     - fakeram_256x64
     - 235.27 to 251.99
     - 197.66 to 239.66
     - MY
     - 8 um, east
   * - microcode copy 2
     - fakeram7_64x256
     - 259.99 to 293.24
     - 195.22 to 242.02
     - MY
     - 8 um, east
   * - microcode copy 3
     - fakeram7_64x256
     - 301.24 to 334.49
     - 195.22 to 242.02
     - MY
     - 8 um, east
   * - reply queue
     - fakeram7_64x256
     - 342.49 to 375.74
     - 195.22 to 242.02
     - MY
     - 375.74 to 400 um, at the reply pins

The 6 um gap between lock banks 1 and 2 has no pins on either side. The
west group starts 24 um from the edge, because at 20 um the channel of the
message pins beside the queue overflowed vertically (467 of the 1,474
overflows of the first global route on the 175.50 um spine). The queue's
channel holds the message pins' ingress registers as well as the queue's
pins. With the message pins above the SRAM row and the ingress
registers north of it, the queue's write data climbed the channel and it
overflowed vertically (run ``top-place-8``).

Top logic and fences
--------------------

The bands above and below the SRAM row are each about 64 um high. Units that
have a fixed place in the data flow have their flip-flops held inside a
region during global placement, which their logic and other cells may share.
The regions are removed before legalization, because the detailed placer
keeps every cell that is not a member out of a region, and a unit's logic
cells are not members (synthesis keeps the names of flip-flops only). With the
regions kept, 1,952 cells could not be legalized, most of them port buffers
and unit logic beside the west and east pins.

.. list-table::
   :header-rows: 1

   * - region
     - units
     - x (um)
     - band
   * - ingress
     - ``u_msg_dispatch.u_ingress``
     - 0 to 60, and 0 to 23 beside the queue
     - north
   * - neighbor_west
     - ``u_nbr_stage_1`` (stage 1)
     - 65 to 95
     - both
   * - neighbor_east
     - ``u_nbr_stage_2`` (stage 2)
     - 305 to 335
     - both
   * - memory_port
     - ``u_mem_port``
     - 250 to 400, under the memory pins
     - north
   * - egress
     - ``u_egress``
     - 377 to 400 beside the reply queue, and 340 to 400
     - south
   * - control
     - ``u_ctl_axil``, ``u_core_regs``
     - 150 to 220, under the AXI4-Lite pins
     - south
   * - test
     - ``u_test_ctrl``, ``u_ijtag_network``
     - 220 to 290, under the test pins
     - south

The neighbor stages sit about a fifth of the width from each end, so that
the 55% input and 45% output budgets each leave one short wire. They take
both bands, and so do their pins: bits 0 to 255 and the valid in the south
band, bits 256 to 511 in the north band above the message and reply pins,
so each half of the 513-bit bus stays in its band from pin to pin. With
stage 1 in the south band alone on the 175.50 um spine, that band
overflowed at x = 110 to 140 um, where the bus met the control logic and
the pin channel of microcode copy 1. With every neighbor pin in the south
band and the stages in both bands, half of the bus crossed the SRAM row at
the west end, and 512 hold buffers of its inputs sat in the channel of
microcode copy 0 and at its south mouth, where the global route after the
clock tree overflowed (run ``top-route-8``). With stages and pins in the
south band alone, the placed top's global route overflowed more than
before, 3,231 against 1,332, along the SRAM row's south edge at the west
end and in the pin channel of microcode copy 2 (run ``top-route-9``). The chain
stages, the fetch units and the dispatcher have no region. Each is drawn to
its column by the tile pins and the SRAM that it serves.

Pins
----

A signal pin either lies on the spine's own edge or crosses a tile row on
M7, because a tile blocks M1 to M6. Each side bus is spread evenly over its
stretch of the edge, on the M4 and M6 tracks clear of the M6 straps. The pin
placer had packed each bus into 5 to 10 um at one end of its stretch, and the
global route at placement overflowed 5,091 there and over the SRAM row
(run ``top-place-8``).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - place
     - layers
   * - west
     - ``msg_in_*`` (259)
     - y = 195.19 to 265.19 um
     - M4, M6
   * - west
     - ``nbr_in_*`` (513): bits 0 to 255 and the valid; bits 256 to 511
     - y = 106.84 to 195.19 um; y = 265.19 to 330.34 um
     - M4, M6
   * - east
     - ``reply_out_*`` (259)
     - y = 195.19 to 265.19 um
     - M4, M6
   * - east
     - ``nbr_out_*`` (513): bits 0 to 255 and the valid; bits 256 to 511
     - y = 106.84 to 195.19 um; y = 265.19 to 330.34 um
     - M4, M6
   * - north
     - ``mem_req_*``, ``mem_rsp_*`` (341)
     - x = 200 to 398 um, over tiles 4 and 6
     - M7
   * - south
     - ``axil_*``, ``ctl_clk``, ``ctl_rst_n`` (116)
     - x = 100 to 198 um
     - M7
   * - south
     - ``core_clk``, ``core_rst_n``
     - x = 199 to 201 um
     - M7
   * - south
     - ``test_mode``, ``scan_*``, ``ijtag_*``, ``tck``, ``tck_rst_n``,
       ``lock_key`` (109)
     - x = 202 to 300 um
     - M7

North and south pins sit on M7 tracks at least 0.6 um from the supply
straps, because global routing counts no free M7 track in a routing cell
that a strap crosses. They are 0.032 um wide, the layer's width, and 0.4 um
long, at least two tracks apart. Pins of 0.064 um left 687 rectangle-only
and 155 spacing violations at the two edges after detailed routing (run
``top-route-18``): M7 allows rectangles only, and shapes wider than 0.032 um
need 0.072 um of space. The
memory port lies over tiles 4 and 6 because the request chain ends in column
3. Over tile 6 alone, its 341 pins left global routing 930 gcells over by one
on M7, which offers about three tracks a routing cell between the straps
there (run ``top-place-3``).
``core_clk`` enters at the middle of the south edge and crosses tile 5 on M7
to the clock root at the spine's centre.

Routing layers are M2 to M7 for signals and M4 to M7 for clocks, and M8 and
M9 carry supply only. The global router is given M8 as well, with no
capacity, because this version of it closes the top routing layer over
every tile when the layer below is obstructed there. With M7 as its top
layer, a single port net from the north edge was routed down the tile on
M2 and M3, and M7 over the tiles showed no capacity; with M8 added, M7 over
the tiles opened (2,071,871 resources against 1,364,523) and the net went
straight down on M7. The detailed router is held to M7.

Power grid
----------

The grid is fed only from the package's bumps on M9. The top adds its own
straps over everything and joins the tiles' M6 strap pins from M7.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a net (um)
     - where
     - joins
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rails)
     - spine rows
     - M5
   * - M5
     - vertical
     - 0.12
     - 5.4
     - spine, across the SRAMs
     - the SRAMs' M4 supply bars, M6
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - spine
     - M7
   * - M7
     - vertical
     - 0.544
     - 5.4
     - whole die
     - the tiles' M6 straps, M8
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - whole die
     - M9
   * - M9
     - vertical
     - 2.0
     - 6.0
     - whole die
     - bumps

M6 in the spine has twice the kit's pitch, to leave its horizontal tracks to
the buses. M8 and M9 are at their largest width (2.0 um), because the bumps
are the only feed. M7 takes a quarter of its tracks over the tiles, which
leaves room for the memory port and the south pins. V6 and V8 arrays use a
cut pitch of 0.078 and 0.114 um, which the rule deck needs.

Bumps
~~~~~

The bumps form an array of 8 columns by 9 rows at a 50 um pitch, from
(25.00, 18.59) um. The array is centred on the die, so the north and south
tiles see the same bump rows from their spine edges, and each tile column
sees the same two bump columns. The spine grew by one bump pitch from the
175.50 um of the first routed pass, so the tiles keep the bump rows that
they had then. VDD and VSS alternate in both directions (VDD where column +
row is even), 36 bumps of each. A bump is a 16 um pad. Its
pin is the part of each M9 strap of its own net that lies wholly under it,
two straps or three. The flow writes the feed points for the sign-off's
``[power]`` table to ``reports/power_sources.toml``, three points on each
covered strap (at the pad's centre and 6 um above and below), because a
single point a bump overstates the drop on the thin M9.

IR budget
~~~~~~~~~

Static drop must stay under 3% per rail at 1.25 times the power-virus power.
Drop scales with current, so the limit at the simulated power is 2.4%. It is
shared between the levels: 0.5% in the tile, from its M6 strap pins to its
cells, and 1.9% in the top, from the bumps to the tiles' pins and the top's
cells. At the typical corner (0.70 V) these are 3.5 mV and 13.3 mV. The
tile's figure is its own sign-off limit, and the top's is
``ir_drop_pct = 1.9``.

``flow/top/ir.tcl`` estimates the top's drop on the placed database, fed only
at the bump pads. It takes the top's cells at an activity of 0.3, each tile at
the total of the tile's own power report, and each SRAM at the
specification's power (4 mW a 64x256, 2.5 mW a 256x64 or 256x32, every
cycle). All three rest on estimates, and the figures below are estimates.

.. list-table::
   :header-rows: 1

   * - grid
     - power
     - VDD drop
     - VSS drop
   * - M7 at 10.8 um, M8 and M9 1.6 um at 8.0 um
     - 318 mW
     - 2.78%
     - 2.78%
   * - M7 at 5.4 um, M8 and M9 2.0 um at 8.0 um
     - 318 mW
     - 1.90%
     -
   * - M7 at 5.4 um, M8 and M9 2.0 um at 6.0 um (the grid above)
     - 320 mW
     - 1.70%
     - 1.76%

The worst point is at the tiles' supply pins, between bump rows. The
power-virus figure from the sign-off will replace the 0.3 activity.

First placement and global route
--------------------------------

The top was placed with the provisional tile abstract (from the floorplanned
tile, with flip-flop arcs), and the figures below rest on it and on the
typical-only SRAM views, so they are estimates. The global route left out the
three clock nets, which have no tree yet, and ran 15 rip-up iterations.

.. list-table::
   :header-rows: 1

   * - figure
     - spine 124.20 um
     - spine 189.00 um
   * - cells, SLVT share
     - 123,141, 23.0%
     - about the same
   * - spine utilization (cells over rows)
     - 53.8%
     -
   * - setup WNS, TNS at SS (ps)
     - -267.0, -793.5
     - -266.7, -774.7
   * - worst core_clk setup slack at SS (ps)
     - +17.7
     -
   * - hold WNS at FF, SS (ps)
     - +14.0, +39.9
     - +14.0, +39.5
   * - hold buffers
     - 739
     -
   * - global route overflow on M4, M6 (all gcells)
     - 39,801, 30,108
     - 2,144, 1,873
   * - horizontal overflow gcells in the spine over an SRAM
     - 5,767
     - 1,014

The three failing setup paths run from the core reset pipeline
(``u_test_ctrl.pin_reset_stage2``) to ``axil_awready``, ``axil_wready`` and
``axil_arready``. Those ports are gated by ``core_in_reset`` and ``ctl_rst_n``
without a register, so a ``core_clk`` register and an input port reach a
``ctl_clk`` output that keeps only half a ``ctl_clk`` period outside the block.
No placement can meet them. Every ``core_clk`` path meets timing.

The spine does not route at 124.20 um. The route guides cross the middle
column boundaries and SRAMs with 3,400 to 4,700 nets on M2, M4 and M6
(``spine_tracks.rpt``), about three times the bus count above. Most of them
are the top's own logic (the top has 123,000 cells, against about 18,000
planned), so the spine's height is set by that logic and not by the buses. A
spine of 189 um removes most of the horizontal overflow but not all of it.
The ports that cross a tile on M7 also overflow, at both heights, where the
router puts their vertical runs on M3 and M5 over the tiles. Review finding
R11 is therefore not met, and the floorplan needs a decision on the top's
size before the spine height is fixed.

Scan chains
-----------

The top has 16 chains. Chain 2t+c runs from ``scan_in[2t+c]`` through a
share of the top's flip-flops into chain c of tile t, and leaves at
``scan_out[2t+c]`` from that tile's chain end. Code-holding flip-flops of the
top (fetch registers, handler entry registers, the table read register,
and the registers that keep the last table word written or read: the table
write registers of the dispatcher and the fetch units, and the data
registers of the AXI4-Lite slave) sit only on even chains, which end in a
tile's chain 0, so that their output passes the tile's ``code_mask`` gate.
Where a chain changes clock it passes a lockup latch. The top's share of each chain is set
so that all chains, tile part included, have one length, from the tile's
reported chain lengths. The ``ctl_clk`` flip-flops open chain 9 and hand over
to ``core_clk`` through a lockup latch. ``tck`` flip-flops and the test
controller's own flip-flops are not scanned, because they make ``scan_en``
and ``code_mask``: with them on the chains, a netlist shift corrupted about
half of the shifted bits and could open the code chains.

Floorplan check
---------------

``scripts/check_floorplan.py --level top`` holds a placed top to this
floorplan: die and tile positions, channels of at most 10 um, the SRAM row
order and orientations with at least 5 um at every pin edge, no cell inside a
macro's halo, spine utilization of at most 70%, every port on its edge and
layer, supply pins on M9 only, routing layers against the sign-off limit,
and every chain traced from its input to its output with code flip-flops on
even chains and lengths within 10%. ``make top-ci`` also runs it on the
same database with the faults of ``tests/cases/floorplan_fault.tcl`` and
requires that each fault is reported.
