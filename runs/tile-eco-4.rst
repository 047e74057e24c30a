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
sign-off figures are not affected. The full sign-off run of this tile is
recorded in ``runs/signoff.csv``.
