tile-route-1: first clock tree and global route of the tile
===========================================================

The clock tree was built on the placed tile (``build/tile/cts.odb``), and
global routing on M2 to M6 then stopped:

.. code-block:: text

   Error: route.tcl, 11 GRT-0116

The cause was not settled in this run. The placement is dense next to the
pins on the south edge (global placement density 0.65), with the north
corners of the tile empty (see ``tile_place.png``). A second clock tree and
global route, from a placement with the cells spread further, went on to
detailed routing, which had not finished when this record was written (8,261
violations at 80% of the first iteration). No routed figure of the tile
exists yet.
