tile-route-7: the tile rebuilt from an empty build folder on a new machine
==========================================================================

The build folder was gone at the start of this run, so ``make tile-views``
made the tile again from an empty folder, with the scripts and tile RTL of
runs ``tile-route-5`` and ``tile-route-6`` (the RTL changes of commits
``6158294`` and ``17a28eb`` are in the top's modules and in the microcode
copy's wrapper, which the tile does not hold). Synthesis to views took
2 h 25 min (06:26 to 08:51), with the bench, the fault checks and the
landing checks of commit ``d609814`` running beside it.

Synthesis, floorplan, global placement and placement print the figures of
run ``tile-route-5`` (41,104 cells at the floorplan; placed setup +2.2 ps
at SS, hold +13.6 ps at FF, 47,528 cells). From the clock tree on the
figures differ, with the same scripts, stage keys and thread counts; the
tools on this machine were installed afresh for this session, and the
cause of the difference was not found.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - ``tile-route-5`` and ``tile-route-6``
   * - placement
     - +2.2
     - +13.6
     - 47,528
     - +2.2, +13.6, 47,528
   * - clock tree (skew 57.3 ps at SS, latency 298.3 to 355.6 ps)
     - +0.7
     - +13.6
     - 51,376
     - +0.2, +12.0, 51,362 (skew 58.7 ps)
   * - global route, repaired
     - +0.2
     - +14.8
     - 51,463
     - +0.1, +14.3, 51,481
   * - routed, extracted
     - -95.4
     - +13.2
     - 51,463
     - -43.1, +12.1
   * - ECO stage, on its estimate
     - +30.0
     - +15.0
     - 51,597
     - +30.0, +15.0, 51,653
   * - final, after the second repair
     - +27.4
     - +15.0
     - 51,617
     - +29.8, +15.0, 51,684

Global routing left no overflow. The detailed route took 49 min 40 s at
twelve threads (8 h 28 min of CPU, up to 17.5 GB) and ended with no
violation; the ECO stage's route ended with none after 6 in its passes.
The second repair (``eco_timing``) found 2 endpoints within 15 ps, split 2
nets and routed 55 nets again; on its routed result setup read +10.1 ps
and hold +0.4 ps at FF and -4.7 ps at SS, which the final stage's repair
brought to the figures above (hold +21.0 ps at SS).

Final stage: 51,617 cells, LVT 33.3%, RVT 65.6%, SLVT 1.1% (565 cells);
clock skew 34.4 ps at SS (latency 322.7 to 357.1 ps) and 30.7 ps at FF;
clock pin slew at most 64.6 ps at SS. The four views (abstract, slow, fast
and typical, each in a session of its own) are the ones that run
``top-route-28`` reads.

``signoff run signoff/dispatch_tile.toml -j 3`` on this build's GDS
(08:52 to 10:00, beside the top's stages of run ``top-route-28``, whose
levels check needs it) gave SIGNOFF PASS in every mode, 27 checks passed:
setup +27.4 ps at SS, hold +14.9 ps at FF, static drop 0.31% (2.18 mV),
power 13.53 mW, clock skew 34.4 ps, no DRC violation on the 36 of the
die's 110 windows that the deck ran on, line and branch coverage 98.7% and
98.4%, mutants 26 of 30 and 17 of 20, gatesim 20 of 20, and its figures
within 2% of the recorded ones (record, 18 of 18).
