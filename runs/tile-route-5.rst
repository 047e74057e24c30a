tile-route-5: the tile on the mended RTL
========================================

The build folder was gone at the start of this run, so the tile was made
by ``make tile-views`` from an empty folder, on the RTL of commit
``0988a2e``: the lane's ``EXEC_LIMIT`` compare is now ``count >=
exec_limit``, the one change inside the tile. The detailed route now runs
at twelve threads, where run ``tile-route-4`` had four; every other stage
keeps its count. Synthesis gave 45,534 cells (45,512 before). Moving
``LANES`` into the package afterwards gave a byte-identical synthesis
netlist, so ``make`` kept every later stage.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - ``tile-route-4``
   * - placement
     - +2.2
     - +13.6
     - 47,528
     - +8.2, +13.8
   * - clock tree (skew 58.7 ps at SS, latency 299.2 to 357.9 ps)
     - +0.2
     - +12.0
     - 51,362
     - +0.1, +13.8
   * - global route, repaired
     - +0.1
     - +14.3
     - 51,481
     - -3.6, +14.6
   * - routed, extracted
     - -43.1
     - +12.1
     - 51,481
     - -62.2, +10.0
   * - ECO stage, on its estimate
     - +30.0
     - +15.0
     - 51,653
     - +30.1, +15.0
   * - ECO stage rerouted, extracted
     - -5.6
     - +12.6
     - 51,653
     - -5.1, +12.4
   * - final, after the second repair
     - +29.8
     - +15.0
     - 51,684
     - +16.4, +15.0

Global routing left no overflow. The detailed route took 50 min 41 s at
twelve threads (9 h 10 min of CPU, up to 17.8 GB), against 4 h 12 min at
four:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22568.   (pass 0)
   ... 5029, 4113, 218, 13, 6
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 365691 um.
   Total number of vias = 619761.

The ECO stage delayed 4 clock leaves, split 11 nets by location and
resized 18 drivers (381 new or resized cells) and routed 899 nets again to
0 violations at its first attempt. The second repair found 10 endpoints
within 15 ps, split 3 long nets on their paths, and routed 92 nets again
at its first attempt, 22 minutes. Neither reroute met DRT-1231 this time.
Synthesis to views took 2 h 10 min (21:42 to 23:55), with a few other jobs
beside it.

Sign-off
--------

``signoff run signoff/dispatch_tile.toml -j 4 --record`` on the final
database (scripts of commit ``0988a2e``, with ``code_mask`` no longer held
in the equivalence check), 36 minutes beside the top's placement:

.. code-block:: text

   PASS  lock, design, placement, grid, size, structure, lvs, equiv,
         crossings, rtl, routing, bench, coverage, parasitics, electrical,
         slack, corners, power, ir, exceptions, clocks, constrained, sdc,
         drc, gatesim, mutants
   SIGNOFF PASS dispatch_tile: 26 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-route-4``
     - this run
   * - setup slack at SS
     - +16.4 ps
     - +29.8 ps
   * - hold slack at FF
     - +15.0 ps
     - +15.0 ps
   * - equivalence and RTL match
     - 5 of 5 each, ``code_mask`` held at 0
     - 5 of 5 each, ``code_mask`` free
   * - static drop, power virus
     - 0.26% (1.80 mV)
     - 0.31% (2.17 mV, VSS)
   * - power under the power virus
     - 14.15 mW
     - 13.47 mW
   * - clock skew, port skew
     - 37.2 ps, 23.2 ps
     - 32.7 ps, 15.7 ps
   * - worst clock pin slew at TT (limit 60 ps)
     - 59.3 ps
     - 43.3 ps
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - coverage of lines and branches
     - 98.7%, 98.4%
     - 98.7%, 98.4%
   * - cell area, wire
     - 6,575.7 um2, 373,660 um
     - 6,570.4 um2, 366,619 um

The run wrote its 16 figures to ``runs/signoff.csv``. The DRC deck ran on
36 of the die's 110 windows, as in every run of the command. The four
surviving mutants are in the fetch and memory arbiters and in two lane
enables (``tile_fetch_arb.sv`` line 19, ``lane.sv`` lines 89 and 190,
``tile_mem_arb.sv`` line 39). On the final netlist ``make check-vt-tile``
gives 0.6% SLVT (313 of 51,684 cells).
