top-route-9: registered tile valids and the neighbor bus in the south band
=========================================================================

The top was built with ``make build/top/cts.odb THREADS=6`` from commits
``3899d1f`` to ``6c8b84f``: the spine's chain stages request from a
registered copy of each tile's valid (one beat every four cycles a tile),
the neighbor stages and the neighbor pins keep to the south band, 20 um
clear of the SRAM row, and the tile's views are those of the first
``tile-eco-7`` database (see that record). The clock-tree stage also ran
once with ``-balance_levels``, which was taken back (below).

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
     - Yosys's count; 53,528 in ``top-route-8``
   * - placement
     - +4.5
     - 0
     - +13.9
     - 68,668
     - 61.4% of the rows
   * - global route of the placed top
     -
     -
     -
     -
     - 3,231 overflow (1,332 in ``top-place-6``), 185 horizontal-overflow
       gcells over the SRAMs (27)
   * - clock tree, after repair
     - -36.6
     - -2,083.3
     - -37.6
     - 78,602
     - ``top-route-8``: -33.6, -1,405.9, -28.9

Clock tree at the end of the stage: mean latency 758.6 ps at SS, skew
113.1 ps at SS and 66.4 ps at FF, worst clock pin slew 125.9 ps.

The placed top's global route ran 15 rounds (38 minutes at six threads).
Its overflow lies along the SRAM row's south edge from x = 45 to 115 um,
beside the message pins at the west edge (y = 213 to 226 um), and in the
pin channel of microcode copy 2 at x = 288 to 300 um over the row. With the
neighbor bus confined to the south band, that band carries the bus, the
control and test logic and the south mouths of the microcode channels, and
the overflow rose. The floorplan of commit ``42d93cb`` puts the stages in
both bands again and splits the bus's pins, so that each half stays in its
band (run ``top-route-10``).

The worst setup paths after the tree are the neighbor inputs
(``nbr_in_data[57]`` to ``u_nbr_stage_1.out_data[57]``, -36.6 ps). The
port budget counts from a reference register's clock pin, and with 5%
derates and no reconvergence credit between that pin and the capturing
register the late launch (810.4 ps) and the early capture (695.1 ps) at SS
are 115 ps apart; at FF the same difference sets the hold need, and each
input carries two hold buffers, 294 ps at SS. The same path at SS on the
hold side has 196 ps of slack, so one buffer of the two is spent on the
corner difference alone.

Two further findings of this run changed the RTL or the flow:

- The first synthesis read the tiles' own valids into the reply chain's
  ``empty``, which feeds the BIST start. After the tree that path missed by
  59.1 ps (tile 6's ``reply_valid`` leaves the tile 682 ps after its clock
  pin, into ``u_test_ctrl.phase_count``). A beat can be captured only in a
  cycle in which the registered copy requests it, so ``empty`` now follows
  the copy (commit ``6c8b84f``); the bench passes (15 of 15).
- With ``-balance_levels`` the tree's skew was 127.5 ps at SS, against
  113.1 ps without it on the same placement. The late registers are those behind the dispatcher's small clock
  gates (about eleven flip-flops each, 642 registers 30 to 55 ps after the
  mean in ``top-route-8``); moving each such gate's clock pin one buffer up
  the tree (tried on this run's tree in a scratch session) left 101 of 113
  gates late and raised the skew to 132.8 ps. Both were taken back.

No global route after the tree was run on this floorplan: the next
floorplan replaced it first.
