top-route-14: leaf-ordered chains before the global route
=========================================================

The clock and route stages of commit ``40f1e20`` were run with ``make
build/top/route_global.odb THREADS=8`` on the synthesis, floorplan and
placement of ``top-route-13``. The clock stage orders each scan chain by
clock leaf and repairs slew before the hold repair, and the route stage
inserts its clock repeaters on placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-13``
     - ``top-route-14``
   * - setup WNS and TNS after the tree (ps)
     - -11.8, -33.2
     - -10.4, -80.5
   * - hold WNS at FF after the tree (ps)
     - -64.1 (RSZ-0064)
     - +6.2
   * - ``HB4xp67`` cells, of them on ``SI``
     - 10,672, 6,770
     - 8,479, 2,245
   * - cells after the tree
     - 78,974
     - 76,897
   * - skew at SS, clock pin slew (ps)
     - 100.1, 88.6
     - 120.5, 64.0
   * - global route overflow
     - 1,999
     - 1,618
   * - setup WNS, hold WNS at global route (ps)
     - -749.9, -99.1
     - -187.1, -114.6

The global route's overflow stayed where it was. The queue's pin channel
at the west edge (x 0 to 40 um, y 200 to 240 um) held 736 of the 1,601
overflows in the congestion report, 813 of whose entries name
``msg_in_tdata`` nets, and the south mouths of microcode copies 0 and 1
held 507. The route stage then inserted 22 clock repeaters and had spent 20
minutes in the incremental global route that follows them when it was
stopped, because the floorplan change below was due. No
``route_global.odb`` was written and nothing was routed in detail.

Skew at SS grew by 20 ps against ``top-route-13``, and the tree met hold
after its repair. The reason for the larger skew was not read.
