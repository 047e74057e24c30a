Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS)
for setup and the fast corner (FF) for hold, with ideal clocks before the
clock tree, 5% OCV derates and the specification's uncertainty. Layout
pictures: ``tile_place.png``, ``tile_final.png``, ``top_place.png`` and
``top_final.png``; flat IR maps of the routed top: ``top_flat_ir_VDD.png``
and ``top_flat_ir_VSS.png``; overflow of the top's global route after the
clock tree: ``top_congestion.png`` (run ``top-route-22``, the route
stage's first global route). The tile's
placed picture is run ``tile-route-5``'s (``tile-route-7`` places the tile
as ``tile-route-5`` did), its final picture run ``tile-route-7``'s, the
routed top picture run ``top-route-27``'s and the flat IR maps run ``top-route-27``'s (``make check-flat-ir`` with the top's map from its fourth sign-off folder).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - murphi-1
     - models
     - 21 model runs
     -
     -
     -
     -
     -
     -
     - *Protocol models*
   * - bench-1
     - top RTL
     - ten bench runs
     -
     -
     -
     -
     -
     -
     - ``bench-1.rst``
   * - mutants-3
     - top RTL
     - mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-3.rst``
   * - tile-place-1
     - tile
     - placement
     - +7.5
     - 0
     - +13.9
     - not routed
     - not run
     - 100.00 x 115.56 um, 51,557 cells, 57.9%
     - ``tile-place-1.rst``
   * - tile-route-1
     - tile
     - global route (stopped)
     - 
     -
     -
     - GRT-0116
     - not run
     - as tile-place-1
     - ``tile-route-1.rst``
   * - top-place-2
     - top
     - global route
     - -590.1 (placed: -267.0)
     - -51,524.6
     - -4.9
     - 5,767 gcells over the SRAM columns
     - not run
     - 400.00 x 344.52 um, 123,610 cells
     - ``top-place-2.rst``
   * - tile-route-2
     - tile
     - GDS and views; sign-off run
     - -42.7
     - -1,876
     - +12.0
     - 0 at global route
     - 0 router, 70 deck markers (V1.S.3)
     - 52,900 cells, 59.8%
     - ``tile-route-2.rst``
   * - top-size-3
     - top synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 51,977 cells (from 119,334)
     - ``top-size-3.rst``
   * - top-place-3
     - top
     - global route
     - +78.7 placed; -99.2 at global route
     - 0
     - +13.8
     - 4,728 in all, 215 gcells over the SRAM columns
     - not run
     - 400.00 x 367.74 um, spine 160.38 um
     - ``top-place-3.rst``
   * - tile-route-3
     - tile
     - GDS and views; sign-off run
     - +5.4
     - 0
     - +8.7
     - 0
     - 0 router, 0 deck
     - 51,607 cells, 64.6%
     - ``tile-route-3.rst``
   * - top-place-4
     - top
     - placement, trial global route and clock tree
     - +3.7 placed; -459.1 after a trial tree
     - 0 placed
     - +13.9 placed; -138.6 after a trial tree
     - 1,474 in all, 31 gcells over the SRAM columns
     - not run
     - 400.00 x 382.86 um, spine 175.50 um, 68,260 cells
     - ``top-place-4.rst``
   * - tile-eco-4
     - tile
     - ECO, GDS and views; sign-off run
     - +4.6
     - 0
     - +9.1
     - 0
     - 0 router
     - 51,645 cells
     - ``tile-eco-4.rst``
   * - top-route-5
     - top
     - GDS (two detailed passes); sign-off run without DRC
     - -283.5 extracted (+2.6 placed)
     - -25,514.5
     - -87.0
     - 7,034 at global route (two rounds)
     - 38,322 router; 1,934 LVS shorts; DRC not run
     - 400.24 x 382.86 um, 77,614 cells
     - ``top-route-5.rst``
   * - top-place-6
     - top
     - global route of the placed top
     - +3.2
     - 0
     - +13.7
     - 1,332 in all, 27 gcells over the SRAM columns
     - not run
     - 400.24 x 432.86 um, spine 225.50 um, 74,086 cells
     - ``top-place-6.rst``
   * - top-place-7
     - top
     - global route of the placed top
     - -4.1
     - -119.6
     - +13.9
     - 5,463 in all, 915 gcells over the SRAM columns
     - not run
     - 400.24 x 432.86 um, spread side pins, 10 um microcode channels
     - ``top-place-7.rst``
   * - tile-eco-5
     - tile
     - ECO, GDS and views; sign-off run
     - -9.1
     - -11.9
     - +14.3
     - 0
     - 0 router
     - 51,591 cells
     - ``tile-eco-5.rst``
   * - top-route-8
     - top
     - global route after the clock tree (detailed route stopped)
     - +5.1 placed; -33.6 after the tree; -561.3 at global route
     - -1,405.9 after the tree
     - -28.9 after the tree; -174.4 at global route
     - 6,147 after the tree's global route (ten rounds)
     - not routed
     - 400.24 x 432.86 um, 80,556 cells
     - ``top-route-8.rst``
   * - tile-eco-6
     - tile
     - second ECO round, GDS and views; sign-off run
     - +17.0
     - 0
     - +13.9
     - 0
     - 0 router
     - 51,594 cells
     - ``tile-eco-6.rst``
   * - tile-eco-7
     - tile
     - ECO with slew rounds after its reroute, GDS and views; sign-off run: SIGNOFF PASS
     - +17.0
     - 0
     - +13.9
     - 0
     - 0 router, DRC and LVS pass
     - 51,594 cells
     - ``tile-eco-7.rst``
   * - top-route-9
     - top
     - clock tree (neighbor bus in the south band; replaced before its global route)
     - +4.5 placed; -36.6 after the tree
     - -2,083.3 after the tree
     - +13.9 placed; -37.6 after the tree
     - 3,231 at the placed global route
     - not routed
     - 400.24 x 432.86 um, 78,602 cells
     - ``top-route-9.rst``
   * - top-route-10
     - top
     - global route after the clock tree (neighbor bus split between the bands)
     - -3.7 placed; -6.1 after the tree; -229.2 at global route (scan enable tree)
     - -21.0 after the tree
     - +13.9 placed; -38.9 after the tree; -141.3 at global route
     - 1,091 in 781 gcells after the tree's global route (ten rounds)
     - not routed
     - 400.24 x 432.86 um, 78,492 cells
     - ``top-route-10.rst``
   * - top-route-11
     - top
     - global route after the clock tree (scan enable cut in the flow); stopped in its repair
     - +2.2 placed; -6.1 after the tree; -397.0 at global route
     - -18.6 after the tree
     - +14.0 placed; -48.7 after the tree; -145.1 at global route
     - 1,491 in 962 gcells after the tree's global route
     - not routed
     - 400.24 x 432.86 um, 81,230 cells
     - ``top-route-11.rst``
   * - top-route-12
     - top
     - the route stage of top-route-11 again; stopped in its repair on global route parasitics
     - -397.0 at global route
     -
     - -145.1 at global route
     - 1,491 in 962 gcells, as top-route-11
     - not routed
     - 3,498 pins over the slew limit at global route
     - ``top-route-12.rst``
   * - top-clock-1
     - top
     - clock tree and global route of top-route-11 again, with clock repair steps
     - -1.1 after the tree; -297.3 at global route
     -
     - -48.7 after the tree; -71.1 at global route
     -
     - not routed
     - port window inside 55.6 ps at every corner, clock pins under 60 ps at TT
     - ``top-clock-1.rst``
   * - top-route-13
     - top
     - detailed route, stopped after its fifth pass
     - +5.1 placed; -11.8 after the tree; -749.9 at global route
     - -33.2 after the tree
     - +14.1 placed; -64.1 after the tree; -99.1 at global route
     - 1,999 in 1,165 gcells after the tree's global route
     - 5,533 router violations after five passes
     - 400.24 x 432.86 um, 48,886 cells at synthesis, 78,974 after the tree
     - ``top-route-13.rst``
   * - top-scan-1
     - top
     - clock stage of top-route-13 again, chains reordered by clock leaf
     - -10.4 after the tree
     - -88.1 after the tree
     - +6.2 after the tree
     -
     - not routed
     - 76,760 cells, 8,474 hold cells (10,672)
     - ``top-scan-1.rst``
   * - top-route-14
     - top
     - clock tree and global route of top-route-13's placement, chains ordered by leaf
     - -10.4 after the tree; -187.1 at global route
     - -80.5 after the tree
     - +6.2 after the tree; -114.6 at global route
     - 1,618 after the tree's global route
     - not routed
     - 76,897 cells, 8,479 hold cells
     - ``top-route-14.rst``
   * - top-route-15
     - top
     - message pins above the SRAM row, to the global route
     - +26.5 placed; -10.4 after the tree
     - -22.1 after the tree
     - +13.9 placed; -4.7 after the tree
     - 4,320 after the tree's global route
     - not routed
     - 74,121 cells after the tree
     - ``top-route-15.rst``
   * - top-place-8
     - top
     - four floorplans to the global route at placement
     - -0.4 to +21.0 placed
     -
     -
     - 630 to 5,091 at placement
     - not routed
     - 66,662 to 72,261 cells placed
     - ``top-place-8.rst``
   * - top-route-16
     - top
     - 12 um microcode channels, to the global route after the tree
     - +7.7 placed; +1.3 after the tree; -894.0 at global route
     -
     - +14.3 placed; +8.8 after the tree; -141.8 at global route
     - 2,030 at placement; 3,088 after the tree
     - not routed
     - 78,584 cells after the tree
     - ``top-route-16.rst``
   * - top-route-17
     - top
     - spread side pins, 8 um channels, to the global route after the tree
     - +5.9 placed; +0.2 after the tree; -493.2 at global route
     -
     - +13.6 placed; +12.8 after the tree; -56.1 at global route
     - 650 at placement; 785 after the tree, 746 after the clock repeaters
     - not routed
     - 80,351 cells at global route
     - ``top-route-17.rst``
   * - top-route-18
     - top
     - detailed route of ``top-route-17``'s global route, final and sign-off (ECO stopped)
     - -526.8 routed, extracted
     - -93,965
     - -51.9
     - 746 at the global route
     - not run; 1,048 router violations
     - 80,351 cells
     - ``top-route-18.rst``
   * - top-route-19
     - top
     - ECO stage and final stage on ``top-route-18``'s detailed route, sign-off without routing, clocks and drc
     - -150.8 routed, extracted
     - -11,403
     - -18.2
     - 489 at the ECO stage's global route
     - not run; 1,821 router violations
     - 82,383 cells
     - ``top-route-19.rst``
   * - top-clock-2
     - top
     - clock stage with a trunk for the tile pins and one register delay line, on the placement that ``top-route-20`` routes
     - -2.7 after the stage (-92.5 before repair)
     - -4.3
     - +12.6
     - not routed
     - not routed
     - 78,037 cells; skew 87.6 ps at SS against 147.3 ps
     - ``top-clock-2.rst``
   * - top-route-20
     - top
     - ``make`` from the floorplan with 0.032 um M7 pins through detailed route and the ECO stage's repair; ECO route stopped by DRT-1231 after two passes, retried
     - -567.8 routed, extracted; -50.5 on the ECO stage's estimate
     - -128,350; -1,080
     - -153.2 routed; +6.1 on the estimate
     - 749 at the global route; 1,952 at the ECO stage's
     - not run; 641 router violations (12 on M7)
     - 80,347 cells routed; 5,517 new or resized at the ECO stage
     - ``top-route-20.rst``
   * - top-route-21
     - top
     - ``make`` from the clock stage of ``top-clock-2`` with the tile rows blocked through the ECO stage's repair; ECO route cut off by a machine stop in its second attempt
     - -426.0 routed, extracted; -31.0 on the ECO stage's estimate
     - -52,701; -35.6
     - -53.0 routed; +2.5 on the estimate
     - 1,081 at the global route (641 over the tile rows); 244 at the ECO stage's
     - not run; 1,132 router violations (1,056 over the tile rows)
     - 80,800 cells after the ECO stage; 3,649 new or resized
     - ``top-route-21.rst``
   * - top-place-9
     - top
     - floorplan with a 2.16 um band at the north and south edges, placed and routed globally on the provisional tile view
     - +5.0 placed
     - 0
     - +13.8
     - 84 at the placement global route, all in the spine
     - not routed
     - 400.24 x 437.18 um, 71,648 cells, 61.8%
     - ``top-place-9.rst``
   * - tile-route-4
     - tile
     - ``make`` from a clean checkout to GDS and views, with the second repair stage; sign-off run: SIGNOFF PASS
     - +16.4 (-62.2 routed before the ECO stages)
     - 0
     - +15.0
     - 0 at global route
     - 0 router, DRC and LVS pass
     - 51,718 cells
     - ``tile-route-4.rst``
   * - top-route-22
     - top
     - floorplan with the edge band on the rebuilt tile's views: placement, clock tree and route stage; detailed route stopped with the machine in its fourth pass
     - -2.3 placed, -4.3 after the tree, -218.8 at the global route without repair
     - -14,333
     - -45.2 at the global route
     - 286 at placement; 697 at the route stage's second global route, all in the spine, none at the edges
     - not routed in this record
     - 78,082 cells after the route stage
     - ``top-route-22.rst``
   * - tile-route-5
     - tile
     - ``make`` from an empty build folder on the mended RTL (commit ``0988a2e``), detailed route at twelve threads; sign-off run: SIGNOFF PASS
     - +29.8 (-43.1 routed before the ECO stages)
     - 0
     - +15.0
     - 0 at global route
     - 0 router, DRC and LVS pass
     - 51,684 cells
     - ``tile-route-5.rst``
   * - top-route-23
     - top
     - the mended RTL (commit ``0988a2e``) on ``tile-route-5``'s views: placement, clock tree and route stage; detailed route stopped at once
     - +1.8 placed, -2.2 after the tree, -335.8 at the global route without repair
     - -67,925
     - -149.0 at the global route (clock skew 268.6 ps there)
     - 496 at the route stage's second global route, along the SRAM row's south edge
     - not routed
     - 78,904 cells after the route stage
     - ``top-route-23.rst``
   * - top-route-24
     - top
     - ``top-route-23``'s placement with clock leaves split at the SRAM row: clock tree and route stage
     - -2.2 after the tree, -358.2 at the global route without repair
     - -66,811
     - -47.8 at the global route (clock skew 153.4 ps there, 268.6 before)
     - 520 at the route stage's second global route, in the same band
     - not routed
     - 78,901 cells after the route stage
     - ``top-route-24.rst``
   * - top-place-10
     - top
     - trial: each microcode copy's write-data gates held north of the SRAM row and its fetch register south of it, to placement global route; not taken into the flow
     - +7.0 placed
     - 0
     - +13.9
     - 2,949 at the placement global route (159 without the change)
     - not routed
     - 70,114 cells after placement
     - ``top-place-10.rst``
   * - top-route-25
     - top
     - detailed route of ``top-route-24``'s global route, ECO stage and final stage; sign-off runs
     - -176.2 routed and extracted after the ECO stage (-317.8 before it, -45.0 on its estimate)
     - -14,224.6
     - -17.5 (-48.9 before the ECO stage)
     - 520 at the global route routed
     - 28 router violations after the detailed route, 1,285 after the ECO route (1,282 and 43 opens in sign-off); LVS 228 shorts, 43 opens; drc 129 markers on 361 of 1,804 windows
     - 80,980 cells
     - ``top-route-25.rst``
   * - top-route-26
     - top
     - the ECO stage's route redone over the whole top from ``top-route-25``'s repair, threshold stage and final stage; sign-off runs
     - -159.4 after the threshold stage (-183.1 after the ECO route)
     - -3,810.0
     - -0.7, one endpoint (-12.8 after the ECO route)
     - 520 at the global route routed
     - no router violation after the ECO route; LVS, parasitics and routing pass; drc 4 markers of M6 width on 361 of 1,804 windows
     - 80,980 cells
     - ``top-route-26.rst``
   * - tile-route-6
     - tile
     - the tile rebuilt from an empty build folder; its sign-off run
     - +29.8
     - 0.0
     - +15.0
     - none
     - clean (SIGNOFF PASS, 27 checks)
     - 51,684 cells
     - ``tile-route-6.rst``
   * - top-route-27
     - top
     - the top on the RTL of commit ``6158294`` from an empty build folder: detailed route, two ECO rounds with full routes and threshold stages, final stage; sign-off runs
     - +1.89 at sign-off (-227.4 routed and extracted before the ECO rounds)
     - 0.0
     - +10.0 at sign-off (-38.5 before the ECO rounds)
     - 404 gcells at the global route
     - 217 router violations after the detailed route, none after the second ECO route; LVS and routing pass; drc no marker on 361 of 1,804 windows
     - 80,900 cells
     - ``top-route-27.rst``
   * - tile-route-7
     - tile
     - the tile rebuilt from an empty build folder on a newly installed machine (figures differ from the clock tree on); its sign-off run
     - +27.4
     - 0.0
     - +15.0 (+14.9 at sign-off)
     - none
     - clean (SIGNOFF PASS, 27 checks)
     - 51,617 cells
     - ``tile-route-7.rst``
   * - top-route-28
     - top
     - the top on the RTL of commit ``17a28eb`` from an empty build folder, on ``tile-route-7``'s views; not finished: through the detailed route and the first ECO round's repair (-20.7, +9.0 on its estimate); netlist runs on its clock tree's netlist
     - -194.5 routed and extracted (-5.0 after the clock tree)
     - -11,391.0
     - -47.8 routed and extracted (+14.1 after the clock tree)
     - 315 gcells at the global route
     - 1 router violation after the detailed route (M3 spacing)
     - 79,136 cells
     - ``top-route-28.rst``
   * - tile-route-8
     - tile
     - the tile rebuilt from an empty build folder on a slower machine (5 h 01 min, detailed routes 2.4 times the CPU time); every stage's figures as ``tile-route-7``'s
     - +27.4
     - 0.0
     - +15.0
     - none
     - no router violation
     - 51,617 cells
     - ``tile-route-8.rst``
