top-route-10: the neighbor bus split between the bands
======================================================

The top was built with ``make build/top/route_global.odb THREADS=6`` from
commit ``42d93cb``: the RTL of ``top-route-9`` (registered tile valids,
the reply chain's ``empty`` from the registered request), the neighbor
stages in both bands with bits 0 to 255 pinned in the south band and bits
256 to 511 in the north band above the message and reply pins, and the
tile's views of run ``tile-eco-7`` (the views of its first and second
databases are the same bytes).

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
     - 52,039
     - Yosys's count
   * - placement
     - -3.7
     - -3.7
     - +13.9
     - 69,205
     - 61.5% of the rows
   * - clock tree, after repair
     - -6.1
     - -21.0
     - -38.9
     - 78,492
     - ``top-route-9``: -36.6, -2,083.3, -37.6
   * - global route after the tree (estimate)
     - -229.2
     - -188,281.4
     - -141.3
     - 78,492
     - 1,091 overflow in 781 gcells (``top-route-8``: 6,147 in 2,784);
       no repair, the stage then required under 500 gcells

Clock tree (``reports/cts.clock.rpt`` and ``groute.clock.rpt``):

.. code-block:: text

   after the tree:  slow_latency_mean_ps 736.2  slow_skew_ps 104.1  fast_skew_ps 66.5
                    clock_pin_slew_max_ps 150.4 u_fetch_2.load_wdata_q[18]/CLK
   global route:    slow_latency_mean_ps 766.2  slow_skew_ps 184.5  fast_skew_ps 163.4
                    clock_pin_slew_max_ps 284.6 u_fetch_2.load_wdata_q[24]/CLK

The split neighbor bus took the neighbor inputs off the worst paths after
the tree (-36.6 ps in ``top-route-9``): setup after the tree is -6.1 ps on
the dispatcher's ``busy`` and the lock banks' ``update_valid``, and the
hold misses are scan shift paths into the reply chain's beat registers.

Global route ran ten rounds (18 minutes at six threads) and left 1,091
overflow, a sixth of ``top-route-8``'s (``runs/top_congestion.png``). It
sits at the south mouths of the pin channels of microcode copies 0 and 1
(x = 52 to 70 and 92 to 112 um, y = 193 um, the worst), beside the message
pins at the west edge (y = 205 to 220 um), and under the memory pins on
the north edge and the test pins on the south edge.

The setup estimate at global route is set by the scan enable's tree: from
the test controller's hold-off register through ``scan_en_internal`` to
every scan flip-flop's ``SE`` pin and the clock gates' test enables
(-229.2 ps, and the next worst paths too). That net is 0 in every sign-off
mode at the functional period; the flow times it there only because it
leaves ``scan_en`` free for hold repair. Commit ``c0bfaee`` cuts setup
through it in the flow's constraints.

Hold at global route is set by the gated branch of microcode copy 2's
load register (``u_fetch_2.load_wdata_q``, 256 flip-flops behind one clock
gate): its clock arrives 633.0 ps at FF against 425.8 ps at the scan
flip-flop before it on the chain, and its clock pins reach 284.6 ps of
slew at SS, against 150.4 ps on the tree's own estimate. The branch runs
through the congested mouth of that copy's pin channel, and the clock nets
have no non-default rule in routing. The route stage now repairs on global
route parasitics below 1,000 overflowing gcells (commit ``3ebaa36``).

The detailed route was not started: overflow and hold were not near
closure, and the machine's memory went to the tile's sign-off run.
