top-scan-1: scan chains ordered by clock leaf
=============================================

The clock stage of ``top-route-13`` carried 10,672 ``HB4xp67`` hold cells,
6,770 of them on scan inputs, because placement stitches the chains by
location before the tree and neighbours then hang on different leaves. This
run reordered the chains after the tree and before the hold repair, on a
copy of ``top-route-13``'s placement, with the clock stage of commit
``d9d33d7`` at four threads (``flow/top/scan_order.tcl``).

Only flip-flops between fixed points move: the ``scan_in`` port, the
lockup latches and the tile's ``scan_in`` pin. Inside such a run the
flip-flops are grouped by the net on their clock pin, each group is walked
by nearest neighbour, and the group nearest the exit goes last. Each chain
is traced again afterwards, and the step stops if a member, a fixed point
or the inversion parity changed; all 16 chains kept theirs.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-13``
     - reordered
   * - leaf changes between neighbours
     - 10,077 (same tree, before the reorder)
     - 1,548
   * - scan-input wire, half-perimeter
     - 92,399 um
     - 41,725 um
   * - hold endpoints before repair
     - 12,328
     - 7,915
   * - ``HB4xp67`` cells after hold repair
     - 10,672
     - 8,474
   * - of those on ``SI``, ``D``, other pins
     - 6,770, 1,702, 5,182
     - 2,250, 2,304, 4,897
   * - hold WNS at FF, setup WNS at SS (ps)
     - -64.1, -11.8
     - +6.2, -10.4
   * - cells
     - 78,974
     - 76,760
   * - pins over the slew or capacitance limit
     - 1, 0
     - 31, 1

Hold repair now ends with hold met, where ``top-route-13``'s stopped with
RSZ-0064; the extra ``D`` cells are the repair finishing. The direct QN to
SI wires broke the slew limit on 31 pins (758 ps on
``u_reply_stage_0.down_data[195]``). ``repair_design`` in a separate
session cleared them (94 buffers, 70 resized cells), and the clock stage
now runs it between the reorder and the hold repair; that order has not
been run.

The floorplan check passes on the reordered database (16 chains to their
ports, 12,635 of 12,635 flip-flops on a chain, no code flip-flop on an
unmasked chain). ``scripts/scan_shift.py --fast`` on its netlist with the
tile's final netlist traced all 56,563 flip-flops and passed the run with
the mask on, but failed the eight code chains with the mask off (35 of 100
bits wrong on chain 0 from shift 3540 on, the outputs mostly 0). The same
symptom shows on the placed netlist without the reorder in ``make
check-r9`` (pending row ``r9_netlist``), so it is not taken as the
reorder's; the check was not run on the unreordered clock stage.
