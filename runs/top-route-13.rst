top-route-13: flat mapping and placement margins
================================================

The top was built from synthesis with ``make build/top/final.odb
THREADS=10`` on commit ``8f7591b`` (the ECO stage from ``4998185``): the
top is flattened before mapping, register arrays are mapped to flip-flops,
placement repairs slew and capacitance with 20% margins, and the route
stage repairs on global route parasitics only without overflow. RTL,
floorplan and tile views are those of ``top-route-11``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - note
   * - synthesis
     -
     -
     -
     - 48,886
     - Yosys's count; 52,039 in ``top-route-11``
   * - placement
     - +5.1
     - 0
     - +14.1
     - 68,946
     - one pin over the slew limit (842 in ``top-route-11``), 61.6% of the rows
   * - clock tree, after repair
     - -11.8
     - -33.2
     - -64.1
     - 78,974
     - skew 100.1 ps at SS (122.7); hold repair stopped with RSZ-0064
   * - global route (estimate)
     - -749.9
     - -78,069.1
     - -99.1
     - 78,974
     - 1,999 overflow in 1,165 gcells; no repair

Clock tree (``reports/cts.clock.rpt`` and ``groute.clock.rpt``):

.. code-block:: text

   after the tree:  slow_latency_mean_ps 783.2  slow_skew_ps 100.1  fast_skew_ps 57.9
                    clock_pin_slew_max_ps 88.6 u_msg_dispatch.u_scoreboard.payload_q[3068]/CLK
   global route:    slow_latency_mean_ps 820.4  slow_skew_ps 180.9  fast_skew_ps 149.1
                    clock_pin_slew_max_ps 155.7 u_msg_dispatch.u_scoreboard.payload_q[3070]/CLK

The worst setup path at global route runs from the reply queue's BIST
``busy`` through the SRAM wrapper's write-data multiplexer to
``u_egress.u_sram.u_macro/wd_in[149]``. One placement buffer's net of 33
multiplexer inputs took 837.5 ps on its global route, and a hold buffer
ahead of the SRAM pin took 328.4 ps into a 23 fF wire; the SRAM's clock
arrived 154 ps before the BIST register's. Global routing gave the clock
tree 81 ps more skew, as in run ``top-clock-1``.

Overflow (``runs/top_congestion.png``) sits where it did in
``top-route-11``, but the west edge grew from 403 to 897: the message
queue's pin channel, x 0 to 24 um, holds the message pins, the ingress
registers' strip of their fence and all of the queue SRAM's pins. The
microcode copies' south mouths follow (586 in x 40 to 120 um).

Detailed route
--------------

The detailed route of ``route_global.odb`` (ten threads, up to 36.0 GB):

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 64,197
     - 31
   * - 1
     - 21,878
     - 36
   * - 2
     - 21,154
     - 17
   * - 3
     - 7,315
     - 17
   * - 4
     - 5,533
     - 15

After pass 2, 4,052 of the violations lay in x 0 to 40 um, y 200 to 240 um
(the message pins and the queue's pin channel) and 7,011 in x 120 to
240 um, y 240 to 280 um, north of the handler table and the lock banks,
where end-of-line keep-out, shorts and spacing on M2 to M4 dominate. Cells
cover 75 to 82% of the 20 um bins there, against 62% on average. The bins
hold the scoreboard's payload registers (2,829 cells), 10,600 gates and
3,173 hold buffers.

The top carries 10,672 ``HB4xp67`` delay cells after the clock tree. Of
the pins that they drive, 6,770 are scan inputs (``SI``), 1,702 are ``D``
pins, about 4,770 are gate inputs and about 400 are SRAM ``wd_in`` pins.
Consecutive flip-flops of a chain hang on different leaves and gated
branches, so the 5% derates of about 470 ps of insertion at FF count on
both sides of each shift path. The clock stage's hold repair
reported 883 inserted buffers, while the database holds 10,672 ``HB4xp67``
cells named ``hold*`` (the placement's 2,621 ``BUFx2`` hold buffers were
removed first); why the two counts differ was not read.

The fifth pass ended at 12:52 with 5,533 violations, falling by about a
quarter a pass, and the stage was stopped there for time. It writes its
database only after the last of its 20 passes, so nothing of it was kept.
The congestion picture in ``runs/`` is this run's.

Next
----

- Scan chains ordered by clock leaf after the tree, so that consecutive
  flip-flops share their clock path and the shift paths need few of the
  delay cells.
- A wider west channel, or the queue SRAM turned so that its pins leave the
  message pins' channel.
- The clock repair steps of ``top-clock-1``, now in the clock and route
  stages, which no routed pass has used yet.
