top-route-15: message pins above the SRAM row
=============================================

Commit ``8853ea8`` moves the message pins from y = 193.03 to 263.03 um, level
with the queue SRAM's pin edge, to the 60 um above the SRAM row, and keeps
the ingress registers out of the queue's pin channel. The stages from the
floorplan to the global route were run by hand at six threads in a scratch
folder, on the synthesis of ``top-route-13`` (commit ``8f7591b``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-14``
     - ``top-route-15``
   * - setup WNS, hold WNS at FF placed (ps)
     - +5.1, +14.1
     - +26.5, +13.9
   * - cells placed, after the tree
     - 68,946, 76,897
     - 66,298, 74,121
   * - setup WNS, hold WNS at FF after the tree (ps)
     - -10.4, +6.2
     - -10.4, -4.7
   * - skew at SS after the tree (ps)
     - 120.5
     - 132.0
   * - global route overflow
     - 1,618
     - 4,320

The global route overflowed more. The pin placer packs each side bus into
a few microns next to the end of its stretch that is nearest the bus's
other end: the 259 message pins sat in y = 239.9 to 248.6 um, bits 0 to 255
of ``nbr_in`` in 183.5 to 193.0 um and the reply pins in 212.3 to 221.8 um,
as in every floorplan before. Around the packed message pins the overflow
was 592 (x 0 to 40 um, y 200 to 280 um), and the south mouth of microcode
copy 0 (x 40 to 80 um, y 160 to 200 um) rose from 223 to 1,517, where the
read data of ``u_fetch_0``'s SRAM and the fetch unit's logic crowd the
8 um channel's exit.

The route stage was stopped after the global route, so no timing at global
route was reported. The next floorplan places every side bus evenly over
its stretch of the edge.
