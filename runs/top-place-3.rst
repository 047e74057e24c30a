top-place-3: the reduced top placed and globally routed on a taller spine
=========================================================================

The top was synthesized from the RTL of commit ``bb56876`` (51,996 cells,
run ``top-size-3``) and placed with the provisional tile abstract of the
103.68 um tile. Four global routes decided the floorplan changes below. Each
took 20 to 25 minutes at four threads, most of it in the router's 15 extra
iterations.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ps)
     - overflow, all layers
     - horizontal overflow gcells over SRAMs
   * - a
     - spine 124.20 um (as before)
     - -452.9
     - stopped at the router's 9th extra iteration
     -
   * - b
     - spine 160.38 um
     - +66.0
     - 110,213 (M3 48,333, M5 26,349, M7 28,032)
     - 863
   * - c
     - neighbor stages in both bands, memory port region under its pins,
       pins 0.6 um from the M7 straps
     - +4.8
     - 111,468
     - 775
   * - d
     - global router given M8 without capacity
     - +28.8
     - 7,003
     - 775
   * - e
     - control and test regions split and moved under their pins
     - +78.7
     - 4,728
     - 215

Run a missed setup by up to 401 ps on paths from ``core_rst_n`` and
``ctl_rst_n`` to the ready outputs, which no placement can meet with the
port budgets. The readies now come from registers (commit ``bb56876``).

.. code-block:: text

   run d, a single north port net alone in the router:
     M7 over the tiles, original resources 1,364,523 (top layer M7)
                                          2,071,871 (top layer M8)
   run e:
   [INFO GRT-0096] Final congestion report:
   M2   1357903   677148   49.87%   3 / 1 / 84
   M3   1802246   837027   46.44%   1 / 5 / 661
   M4   1369187   673330   49.18%   4 / 1 / 166
   M5   1459752   671584   46.01%   1 / 3 / 1160
   M6   1109956   366292   33.00%   3 / 1 / 1762
   M7   1445431   410424   28.39%   1 / 3 / 895
   Total 8544475  3635805   42.55%  13 / 14 / 4728
   setup_wns_ps -99.2 (global-route parasitics)   hold_wns_fast_ps -5.5
   horizontal overflow gcells in the spine over SRAMs: 215

Causes, as read from the congestion reports:

- Run b: two thirds of the overflow lay over the tiles, on gcells with no
  capacity. Port nets from the north and south edges were routed down the
  tiles on M2 and M3. A route of one such net alone showed the cause: this
  version of the global router closes its top layer over a macro whose
  next layer down is obstructed, so M7 had no capacity over any tile. Giving
  the router M8 at zero capacity opened M7 (run d) and the detailed router
  is held to M7.
- Runs b and c: the horizontal overflow in the spine lay at x = 110 to
  140 um in the south band, where the neighbor bus (in the south band only),
  the control registers' table-load buses and the pin channel of microcode
  copy 1 met. Spreading the neighbor stages over both bands and moving the
  control registers to x = 150 to 220 um took it from 775 to 215 gcells.
- Run e: what remains is vertical, at the west end (x = 0 to 20 um, beside
  the queue and the message and neighbor pins, 584) and over tile 6, where
  the 341 memory port pins leave 98 um of M7. Spreading the memory pins
  over two tiles and a wider west channel are the next changes. Review
  finding R11 is not met yet.

Not run: the clock tree, routing and sign-off of the top. A clock tree on
run d's placement (build only, not in the flow yet) gave setup -86.0 ps and
hold -66.9 ps after repair, with the SRAM clock pins hung on register
leaves but arriving 190 ps after the registers (lock bank 0: 569.3 ps
against 377.5 ps); the SRAMs' clock connection needs balancing before the
top is routed.

A last placement (run f) followed the tile's routed views and left the test
controller off the chains. Its setup reads -769.9 ps at SS, all on
``code_mask`` into the tiles, whose view gives that pin a 1,274 ps setup
arc; every other ``core_clk`` path meets (+27.1 ps). The scan shift check
ran on run f's netlist with the tile's routed netlist (``make
check-scan-top TOP_NETLIST=build/netcheck/top_place.v``):

.. code-block:: text

   scan flip-flops: 56554, on chains: 56554
   shift with the mask off: 3896 cycles, every chain as expected
   shift with the mask on: 3896 cycles, every chain as expected
   SCAN SHIFT PASS
