top-clock-2: a trunk for the tiles' clock pins and one delay line for the registers
=================================================================================

The clock stage of commit ``2765cd3`` (the one of runs ``top-route-17`` to
``top-route-20``) and the stage that replaced it, both on the placement of
that commit's floorplan (the one ``top-route-20`` routes), at four threads
beside the detailed route of ``top-route-20``. The figures are the flow's
own measurement on placement parasitics at the slow corner, with the 5%
derates; sign-off was not run on these databases, and no top has been
routed from the new stage.

Why
---

In run ``top-route-19`` the worst setup path lost 139 ps to clock skew, of
which about 80 ps was the derate on the roughly 750 ps of clock path that
its two registers do not share. With the tiles as its sinks, the builder
balanced the top's registers against each tile pin plus the tile's
insertion delay from its views, with a line of delay buffers at the top of
every branch (26 on the capturing branch of that path), and the tree split
at the clock port's second buffer. The plan's clock section draws a trunk
for the tiles instead.

The stage
---------

The tile clock pins come off the net with the SRAMs' before the builder
runs, so the builder builds the registers' tree alone. A trunk of
``BUFx12f`` buffers then feeds the tiles: an entry above the south tile
row at the port's x, a root at the spine's middle, a buffer for each half,
a tap at each tile column just south of the SRAM row, and a leaf halfway to
each tile pin. One line of ``BUFx2`` delay buffers at the top of the
registers' tree, shared by every register, brings the register mean to the
latest tile pin plus the middle of the tile's insertion delay. The stage's
other steps follow as before (``flow/top/cts.tcl``).

.. list-table::
   :header-rows: 1

   * - at SS
     - stage of ``2765cd3``
     - new stage
   * - registers after the builder
     - 666.4 to 859.0 ps, skew 192.5 ps
     - 383.0 to 506.5 ps, mean 460.9 ps
   * - tile pins before balancing
     - 310 to 350 ps
     - up to 282.9 ps
   * - register line
     - none (a line in each branch)
     - six buffers, 119 ps
   * - registers after the stage
     - mean 788 ps, skew 147.3 ps
     - 555.1 to 642.7 ps, mean 587.9 ps, skew 87.6 ps
   * - before repair: setup
     - -138.8 ps (total -24,750.8 ps)
     - -92.5 ps (total -16,552.7 ps)
   * - before repair: hold at FF
     - -89.1 ps (total -109,892.7 ps)
     - -60.5 ps (total -59,670.9 ps)
   * - hold cells
     - 1,818
     - 6,605 (smaller ones; area +0.6% against +0.8%)
   * - after the stage: setup, hold
     - +0.2 ps, +12.8 ps
     - -2.7 ps, +12.6 ps
   * - cells
     - 80,319
     - 78,037

A first version of the new stage, with the trunk built the same way but
before a restructuring of the script, gave the same register mean (605.3
ps against 587.9 ps) and skew (89.8 ps against 87.6 ps).

Next
----

Route the top from the new stage (``make`` starts at the clock stage), and
read skew, the derates' share of it and the hold cells' count on the
extracted routes.
