top-route-16: 12 um microcode channels
======================================

Commit ``e9c87ba`` was built with ``make build/top/route_global.odb
THREADS=10`` from the floorplan on, on the synthesis of commit ``2dbaa22``
(49,215 cells), while other runs and CI shared the machine. Its floorplan
spreads the side buses evenly, keeps the message pins level with the queue
with the ingress strip beside it, and gives each microcode copy a 12 um
pin channel, with the queue at 22 um and global placement at a
``max_phi_coef`` of 1.02 (floorplans 2 and 3 of ``top-place-8`` combined).
``make build/top/groute.odb THREADS=4`` routed the placement as well.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS at FF (ps)
     - cells
     - overflow
   * - placement
     - +7.7
     - +14.3
     - 69,367
     - 2,030 (71 gcells over SRAMs)
   * - clock tree
     - +1.3
     - +8.8
     - 78,584
     -
   * - global route after the tree
     - -894.0
     - -141.8
     - 78,584
     - 3,088

The tree came out with 113.4 ps of skew at SS and 67.0 ps at FF, and the
slowest clock pin at 59.6 ps. The overflow did not fall as in floorplan 3
of ``top-place-8`` but moved: 1,105 at placement and 1,783 after the tree
lay in x 0 to 40 um, y 160 to 200 um, the south mouth of the queue's pin
channel, where the congestion report names the queue's read data
(``u_msg_dispatch.queue_read_data``). The placer had put the read data's
loads south of the SRAM row, where in floorplan 2 they sat north of it. A
further 705 lay at the mouth of microcode copy 3's channel and the reply
queue (x 320 to 360 um). The worst setup path at global route is the
reply stage 3 enable (``u_reply_stage_3.taken_q[1]``) to 513 data
registers, which no repair reached, as the route stage repairs only without
overflow.

The route stage inserted 24 clock repeaters and was stopped two minutes
into the incremental route that follows them, once the overflow had been
read. No ``route_global.odb`` was written. The floorplan went back to 8 um
channels and the queue at 24 um (commit ``1f32c0f``).
