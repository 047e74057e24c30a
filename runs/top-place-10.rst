top-place-10: microcode data held on both sides of the SRAM row
================================================================

Trial of a floorplan change on the mended RTL, not taken into the flow.
The floorplan, global placement, placement and placement global route
stages of commit ``7304edf`` ran at twelve threads in a scratch folder
from ``top-route-23``'s synthesis (07:53 to 08:50), with one change to the
floorplan stage.

Cause aimed at
--------------

A microcode copy's 256 read-data pins lie in the lowest 12 um of its pin
edge and its 256 write-data pins in the middle. In ``top-route-23`` the
fetch register took most of its flops south of the row (copy 1: 251 of
256) and the write data's gates followed them, so both buses crossed the
channel's south mouth, 512 nets where about 350 tracks leave an 8 um
channel after the global router's quarter of each layer. The guides of
``top-route-24``'s route stage crossed y = 195 um at x = 95 to 110 um
with 66 read-data nets and 49 others on M3 of a 5 um stretch, and the
north mouth carried almost nothing.

Change
------

For each microcode copy, the gates that drive the write data (the fan-in
of each ``wd_in`` net up to the first flop or shared net, about 790 cells)
and the 32 load-data registers were held in a region 28 um wide and 16 um
high, 1 um north of the row at the channel, and the 256 fetch-register
flops in a like region south of it. The fetch register already reaches
north over the SRAM for the north tile, so the gates north of the row
add no net across it. As with the flow's other regions, they steered
global placement only.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-23``
     - this trial
   * - global placement: setup WNS, TNS (no repair)
     - -512.1 ps, -301,929 ps
     - -244.0 ps, -112,613 ps
   * - placement: setup, hold, cells
     - +1.8 ps, +13.9 ps, 72,919
     - +7.0 ps, +13.9 ps, 70,114
   * - placement global route: overflow
     - 159
     - 2,949 (M5 1,143, M7 578, M3 529)
   * - total wire, router time
     - 2,620,950 um, 18 min 49 s
     - 2,868,155 um, 40 min 54 s
   * - horizontal overflow gcells over SRAMs (spine check)
     - 5
     - 284

The overflow rose at every mouth it was meant to clear: 804 at x 40 to
80 um under the row (copy 0), 174 at x 90 to 110 um (copy 1), and 336 more
west of the queue. At copy 0's south mouth the congestion report names
the copy's read data (``u_fetch_0.u_sram.macro_rd``) 2,284 times. Held in
one 28 um box under the mouth, the fetch register pulled all 256 read
nets into one column of gcells below the channel, where before it had
spread over 50 um (copy 0: x 46 to 96 um, 67 flops in the row band); the
change was therefore dropped, and the route of ``top-route-24`` went on
to detailed routing (run ``top-route-25``).
