top-place-8: side pins and SRAM channels at placement
=====================================================

Four floorplans were placed from the synthesis of commit ``2dbaa22`` and
routed globally at placement (``flow/top/groute.tcl``, before the clock
tree). The first is ``make build/top/groute.odb THREADS=4`` on that commit;
the others ran the same stage scripts by hand at four threads, each in a
scratch folder with its own copy of the floorplan script.

.. list-table::
   :header-rows: 1

   * - floorplan
     - side pins
     - message pins, ingress region
     - microcode channels
     - setup WNS placed (ps)
     - cells placed
     - overflow
   * - 0 (commit ``2dbaa22``)
     - packed by the pin placer
     - above the SRAM row, north band only
     - 8 um
     - +11.7
     - 67,511
     - 5,091
   * - 1
     - spread evenly
     - above the SRAM row, north band only
     - 8 um
     - -0.4
     - 69,048
     - 2,395
   * - 2
     - spread evenly
     - level with the queue, north band and a strip beside the queue
     - 8 um
     - +5.9
     - 72,261
     - 650
   * - 3
     - spread evenly
     - above the SRAM row, north band only
     - 12 um
     - +21.0
     - 66,662
     - 630

The pin placer put each side bus into 5 to 10 um at one end of its
stretch: the message pins into y = 239.9 to 248.6 um of their 60 um, the low
half of ``nbr_in`` into 183.5 to 193.0 um. In floorplan 0 the overflow sat
around them and over the queue and microcode copy 0 (1,696 horizontal in
x 40 to 80 um, y 200 to 240 um, and 983 gcells over SRAMs). Spreading every
side bus over its stretch on the M4 and M6 tracks clear of the M6 straps
removed that.

What then remained was the south mouths of microcode copies 0 and 1 (1,062
in x 40 to 120 um, y 160 to 200 um, in floorplan 1), where 521 pins on M4
leave an 8 um channel. With 12 um channels for the microcode copies, taken
from the handler table's and lock banks' channels and the gap between lock
banks 1 and 2, the mouths no longer overflowed (floorplan 3). Its largest
remainder was the queue's channel, 211 in x 0 to 40 um, y 200 to 240 um,
where the queue's write data climbs to the ingress registers in the north
band. Floorplan 2 has no overflow there, as the ingress registers sit in
the strip beside the queue. The rest in floorplans 2 and 3, about 400, lies
over the tile rows at the north and south edges, where the memory, control
and test pins enter on M7 and no horizontal layer is counted.

Commit ``e9c87ba`` combines floorplans 2 and 3: spread pins, message pins
level with the queue with the ingress strip, and 12 um microcode channels.

Global placement of floorplans 1 and 3 stopped with GPL-0307 (divergence)
at the default ``max_phi_coef``, three times: with and without the ingress
region, and once at 1.04, each time just after a timing-driven net
reweight near an overflow of 0.65. Both placed at 1.02, which the commit
adopts. Floorplans 0 and 2 placed at the default.

The placed netlist of floorplan 0 passed ``make check-r9`` with the tile's
final netlist (``R9 NETLIST PASS``; the IEEE 1687 path, the trap and the
key through every reset and a scan shift, and the keyed flush of every
chain), and ``make check-scan-top`` on it passed every chain with the mask
off and on.
