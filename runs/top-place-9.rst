top-place-9: a band between the tile rows and the die's edges
=============================================================

The floorplan of the top's placement runs (commit ``1f32c0f`` on) puts the
tile rows at the north and south die edges. The global router takes many
port nets from their M7 pins a gcell or more sideways along the edge
before they turn down M7 over a tile, and no horizontal layer is counted
there: 242 of the 582 overflowing gcells of ``top-route-17``'s first
global route, 641 of ``top-route-21``'s overflows once the tile rows were
blocked up to the edge, and 412 of ``top-route-20``'s 641 router
violations, where the moves met the tiles' obstructions.

This run moves both tile rows 2.16 um (eight rows) in from the die's edge
and keeps that band free of rows and of straps below M7
(``edge_band`` in ``flow/top/setup.tcl``). It ran the floorplan, global
placement, placement and placement global route stages by hand at four
threads in a scratch folder, from the synthesis of the current RTL (49,215
cells, as before) and on the provisional tile view, since the rebuilt
tile's views did not yet exist (19:03 to 19:56).

.. code-block:: text

   die_um 400.240 437.180
   core_um 0.540 2.160 399.654 434.970
   pdn: 9 x 8 bumps from (25.0, 18.59) at 50.0 um
   Total         12573498       4133288           32.87%             0 /  5 / 84

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-17`` placement (tiles at the edge)
     - this run
   * - setup WNS placed at SS
     - +5.9 ps
     - +5.0 ps
   * - hold WNS placed at FF
     - +13.6 ps
     - +13.8 ps
   * - cells placed
     - 72,261
     - 71,648
   * - overflow at the placement global route
     - 650
     - 84
   * - of which over the tile rows or at the edges
     - about 240 gcells
     - 0

All 84 are vertical overflows in the spine at y 180 to 200 um, at the
south mouths of the microcode channels (34 at x 280 to 300 um, 19 at 100
to 120 um, the rest beside them). The floorplan check passes on the placed
database (0 failed, die 400.24 x 437.18 um). The floorplan keeps the
band from this commit on; the clock tree and routing on the rebuilt
tile's views are run ``top-route-22``.

Not checked in this run: the detailed route in the band, and the tile's
own views, which differ from the provisional abstract in their
obstructions.
