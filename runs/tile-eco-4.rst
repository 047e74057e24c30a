tile-eco-4: the tile's ECO splits overloaded nets for slew
=========================================================

The routed tile of run ``tile-route-3`` failed sign-off's slew check on 35
pins at FF (worst 0.3527 ns against 0.32) and 27 at SS, nearly all the loads
of one net. Only the ECO, final and views stages were run again, on the
routed database of that run, with the ECO of commit ``82aca28`` at four
threads.

``net5818`` is a ``BUFx10`` (``place5818``) driving 74 loads, mostly
``OA211``, spread over about 45 x 22 um. Its driver's own slew is 28 ps, and
the far loads see 340 ps at SS and 353 ps at FF from the routed wire. The
ECO's ``repair_design`` flagged it (328 ps against its 304 ps target) and
then judged its fix on an Elmore estimate of its own Steiner tree with the
average wire RC, which put the worst load at 205 ps, so it inserted nothing
and counted the net as repaired. The cause written in ``tile-route-3.rst``
(nets that the ECO creates without wire) was wrong: this net existed before
the ECO. A second net, ``net8869`` (an ``INVx1`` into ``output8871``, 328 ps at
SS), was missed the same way and is limited by its driver.

The ECO now takes, on the extracted routes, every net with a load pin over
90% of its Liberty slew limit. A net with more than 24 loads is split by
location, halving its loads at the median along the longer side until each
group has at most 24 loads within 25 um, and each group gets a ``BUFx6f``
at its centre. Any other such net gets a driver of at least twice the
drive. At 5% the first run passed with 319.5 ps at FF, because the ECO's own
reroute had moved another net from 297 to 319 ps, so the threshold is 10%:
10 nets were split and 11 drivers resized. The ECO's detailed route took
1 h 11 min and ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``tile-route-3``
     - this run
   * - slew over the limit, SS / TT / FF
     - 27 / 26 / 35 pins, worst 0.3527 ns (FF)
     - 0 / 0 / 0, worst 0.2864 ns (SS)
   * - setup, func SS
     - +5.4 ps
     - +4.6 ps
   * - hold, func FF
     - +8.7 ps
     - +9.1 ps
   * - skew
     - 39.7 ps
     - 40.0 ps
   * - router violations
     - 0
     - 0
   * - cells (flow count)
     - 51,607
     - 51,645
   * - wire
     - 374,290 um
     - 374,781 um

These figures come from ``signoff run --only electrical,slack,clocks,routing``
on the rebuilt tile. Setup at SS is left with 4.6 ps. The 13 ``clkdelay``
clock nets are renamed by the ECO before the route SPEF is read, so the ECO
times them without wire (STA-1650); the final stage extracts again, so the
sign-off figures are not affected. The full sign-off run of this tile (``signoff run signoff/dispatch_tile.toml
--record -j 4``, 38 minutes, commit ``82aca28`` with the bench of
``6f59700``) passed 26 checks in every mode, gatesim (20 runs on the
synthesized and final netlists), mutants (26 of 30, 17 of 20 in control),
DRC, LVS, IR and power among them, and failed only ``record``, because the
pending row for the missing record had nothing left under it. The run wrote
its figures to ``runs/signoff.csv``, and the row is gone.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row dispatch_tile:record: remove the row
   figures: setup_slack_ns=0.004634 hold_slack_ns=0.00913 power_mw=14.099 wire_length_um=3.7478e+05

With the row removed, a second full run (``signoff run
signoff/dispatch_tile.toml -j 3``, 48 minutes, commit ``0e237b4``) gave
**SIGNOFF PASS**: 27 checks passed in every mode, ``record`` among them
(18 figures within 2% of ``runs/signoff.csv``), and frozen, macros, antenna,
rebuilt, levels, goals and faults had nothing to judge.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2867 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dispatch_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

