top-route-11: no setup through the scan enable in the flow
==========================================================

The top of run ``top-route-10`` was built again from its global placement
with ``make build/top/route_global.odb THREADS=6`` on commit ``3ebaa36``:
the flow's constraints cut setup through ``scan_en_internal`` (commit
``c0bfaee``), and the route stage repairs on global route parasitics below
1,000 overflowing gcells. RTL, floorplan and tile views are those of
``top-route-10``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - note
   * - placement
     - +2.2
     - 0
     - +14.0
     - 71,124
     - 61.7% of the rows; ``top-route-10``: -3.7, on the scan enable
   * - clock tree, after repair
     - -6.1
     - -18.6
     - -48.7
     - 81,230
     - ``top-route-10``: -6.1, -21.0, -38.9 with 78,492 cells

Clock tree at the end of the stage: mean latency 741.9 ps at SS, skew
122.7 ps at SS and 74.8 ps at FF, worst clock pin slew 131.1 ps
(``scan_lockup_8_2``). With the scan enable's tree no longer timed at the
functional period, placement repair met setup (+2.2 ps) and spent the
cells on functional paths (1,919 more than ``top-route-10``). After the
tree the worst setup paths are the lock banks' ``write_pending`` and
``update_valid`` and one neighbor input (-6.1 ps); the worst hold paths
are scan shift paths into the scoreboard and the reply chain's beat
registers and a lock bank's BIST write enable (-48.7 ps).

Global route after the tree (ten rounds, 18.5 minutes at six threads) left
1,491 overflow in 962 gcells, more than ``top-route-10`` (1,091 in 781)
with 2,738 more cells after the tree. The estimate on its parasitics:

.. code-block:: text

   setup_wns_ps -397.0   setup_tns_ps -49,373.8   hold_wns_fast_ps -145.1

The worst setup path is one that every mode times:
``u_test_ctrl.bist_run[10]`` through the reply queue's
BIST write-data multiplexer to ``u_egress.u_sram.u_macro/wd_in[37]``,
where one buffered wire from the test logic at the middle of the south
band to the reply queue at the east end took 567.9 ps on its global
route; the microcode copy 3's BIST ``busy`` to its SRAM follows
(-301.5 ps). At the clock stage, on placement estimates, the same paths
met. The stage had begun its repair on these parasitics (962 gcells is
under the new bound of 1,000) when it was stopped for time, so no
database of this global route was kept.
