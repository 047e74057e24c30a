tile-route-1: first clock tree and global route of the tile
===========================================================

The clock tree was built on the placed tile (``build/tile/cts.odb``), and
global routing on M2 to M6 then stopped:

.. code-block:: text

   Error: route.tcl, 11 GRT-0116

Global routing reported 10,324 overflows, every one within 20 um of the
south edge. The port buffers, the boundary registers and their hold buffers
had packed the rows along that edge to about 90%, while the north corners of
the tile stayed empty (see ``tile_place.png``). The hold buffers had also
been sized against ideal clocks.

The clock stage now removes the placement stage's hold buffers, spreads the
placement once more (routability driven, not timing driven, because
timing-driven placement rebuffers the netlist and removes the port
buffers), builds the tree and repairs hold with the kit's delay cells, which
cut the hold buffers in the south 10 um from 3,292 to 1,339. The second
global route of that database went on to detailed routing, which had not
finished when this record was written. No routed figure of the tile exists
yet, and ``flow/tile`` has not been run from a clean build through routing.
