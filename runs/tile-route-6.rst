tile-route-6: the tile rebuilt from an empty build folder
=========================================================

The build folder was gone at the start of this run, so ``make tile-views``
made the tile again from an empty folder, with the scripts and tile RTL of
run ``tile-route-5`` (the RTL change of commit ``6158294`` is in the top's
``fetch_unit`` and ``core_regs`` only). Synthesis to views took 2 h 18 min
(07:11 to 09:29), with the bench, the fault checks and the landing checks
running beside it.

Every figure that the stages print equals run ``tile-route-5``'s: clock
tree setup +0.2 ps at SS and hold +12.0 ps at FF (51,362 cells); final
stage setup +29.8 ps at SS, hold +15.0 ps at FF and +25.4 ps at SS,
51,684 cells (LVT 33.5%, RVT 65.9%, SLVT 0.6%), clock skew 32.7 ps at SS
(latency 323.6 to 356.3 ps) and 24.8 ps at FF. The four views (abstract,
slow, fast and typical, each written in a session of its own) are the ones
that run ``top-route-27`` reads.

``signoff run signoff/dispatch_tile.toml -j 6`` on this build's GDS
(21:22 to 21:55, beside the top's sign-off runs of run ``top-route-27``,
whose levels check needs it) gave SIGNOFF PASS in every mode, 27 checks
passed: setup +29.8 ps at SS, hold +15.0 ps at FF, static drop 0.31%,
power 13.47 mW, clock skew 32.7 ps, mutants 26 of 30 and 17 of 20, and
its figures within 2% of the recorded ones (record, 18 of 18). A first
``--only ir`` run had written into the same folder, which a full run
empties, so no earlier report stood there.
