# Condamine-AMH active-message dispatch unit

The active-message dispatch unit (AMDU) of an HPC NIC takes 256-bit messages
from an AXI4-Stream, looks up a handler for each in a 256-entry table, takes
a lock on the message's target address in one of four lock-table banks where
the handler asks for one, and runs the handler on one of 32 lanes. Lanes
compute on 64-bit registers, reach NIC memory through one 128-bit port and
send 256-bit replies. The block also carries the NIC's 512-bit
host-to-packet-buffer bus across its width in two register stages.

It is built in ASAP7 for 900 MHz at the SS corner (0.63 V, 100 C) as two
levels: `dispatch_tile` (four lanes), hardened once and placed eight times,
and `dispatch_top`, which holds the eleven SRAMs on a central spine.

![routed top of run top-route-26](runs/top_final.png)

The design is **not signed off**: the tile is, the top is not. The RTL was
frozen at commit `6c8b84f` and changed at commit `0988a2e` to mend four
defects and at commit `6158294` to mend microcode writes across a
`test_mode` change, each with a testbench case that failed before (see
*RTL freeze* in the specification). A later change needs a reason from a run report, a
review finding or a failing test. No ECO script or patch stands outside
the flow.

The tile is routed to GDS with its views on the current RTL, and its
sign-off run gives SIGNOFF PASS in every mode (run `tile-route-5`: setup
+29.8 ps at SS, hold +15.0 ps at FF, static drop 0.31%, DRC and LVS
clean, equivalence with `code_mask` free). It is the tile that `make`
builds from a clean checkout of the current scripts, in about two hours
and ten minutes from synthesis to views.

The top on the current RTL is laid out again from an empty build folder in
run `top-route-27`, on the tile views of run `tile-route-6` (a rebuild that
repeats `tile-route-5`): placed with setup +12.1 ps at SS and hold
+14.1 ps at FF, its clock tree built (setup -5.4 ps, hold +10.1 ps,
skew 83.1 ps at SS), globally routed (404 overflowing gcells, 396 of them
under the SRAM row) and routed in detail (217 router violations after
seven passes; setup -227.4 ps and hold -38.5 ps extracted). The first ECO
round and its full reroute (one router violation left) and the threshold
stage took it to setup -95.9 ps (eight paths from tile scan outputs to
the top's `scan_out` ports, and `forced_reset` into tile 4 at -13.4 ps)
and hold -18.4 ps; the second ECO
round's estimate reads -38.6 ps and +10.4 ps, and its route, the final
stage and sign-off of this run are not recorded yet. On the global
route's netlist `make check-scan-top` and the R9 netlist run pass and the
R8 netlist run fails (a handler table entry seen on `nbr_out_data` in
test mode; `signoff/pending`, row `r8_netlist`). Every routed top figure below is of the RTL of commit
`0988a2e`, before the change of commit `6158294`, and none is signed off.
On that RTL run `top-route-26` routed the top to GDS, and run `top-route-23` placed it (setup +1.8 ps at SS, hold
+13.9 ps at FF) and built its clock tree (-2.2 ps, +13.7 ps, skew
85.2 ps); the clock stage splits clock leaves that cross the SRAM row
(run `top-route-24`: skew 153.4 ps on the global route instead of
268.6 ps), and the route stage's global route overflows 520 times, all
along the SRAM row's south edge, most at the mouths of the microcode
channels. Run `top-route-25` routed that global route in detail (28
router violations after seven passes, none at the mouths); on the
extracted routes setup read -317.8 ps and hold -48.9 ps, and the ECO
stage repaired them to -45.0 ps and +5.9 ps on its estimate. In run
`top-route-26` the ECO stage routed the whole repaired top again (no
router violation after twelve passes), where routing only the touched
nets had left 1,285; on its extracted routes setup read -183.1 ps and
hold -12.8 ps. A stage that changes only cells' threshold flavours on the
routed database (594 cells) then took them to -159.4 ps (157 endpoints,
3.81 ns in all, against 13.26 ns before it) and -0.7 ps (one endpoint).
Its sign-off runs pass lock, design, size, equivalence (6 of 6), the RTL
match, gatesim (20 of 20), structure, crossings (10 of 10), placement,
macros, grid, power (212.11 mW), IR (1.84% against 1.9%), corners and
levels, and LVS and parasitics pass every item but their pending rows,
which are removed; slack (setup -159.4 ps at SS, output
setup -95.6 ps on 6 scan outputs, hold -0.7 ps at FF on one endpoint)
and slew (135 pins at SS) are open.
A second run passes sdc, constrained and exceptions, and routing (no
violation, no open net) and clocks (clock pin slew included) every item
but their pending rows, which are removed.
The drc check, on 361 of the die's 1,804 windows, finds only 4 markers
of one rule (M6 horizontal width) on the edge of the tile column at
300.24 um over the north tile row.

Run `top-route-19`, on the RTL before commit `0988a2e`, was the last
routed top before it (setup -150.8 ps, hold -18.2 ps, 1,840 routing
violations with one open net); runs `top-route-20` to `top-route-22`
drew the M7 port pins at the layer's width, built the plan's clock trunk
for the tile pins and moved both tile rows 2.16 um in from the die's
edges, which cleared the overflow along the edges. On the netlists of
run `top-route-18` `make check-scan-top`, the R8 and the R9 netlist runs
pass and flat timing fails as sign-off's slack does; flat static drop on
run `top-route-19` is 1.40% on VDD and 1.84% on VSS against 2.4%.
Open items
stand in `signoff/pending`, and the table below gives each target against
the latest measured figure and the run that made it.

| target | limit | measured | run |
| --- | --- | --- | --- |
| message interval, 32-instruction handlers, no lock conflict | at most 2.5 cycles | 1.941 (the worse of all lock addresses in bank 0 and spread addresses) | bench `test=throughput`, RTL of commit `851004a` |
| header to first instruction, uncontended | at most 9 cycles | 8 | bench `test=throughput`, RTL of commit `851004a` |
| testbench mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30, 18 of 20; tile's modules 26 of 30, 17 of 20 | `make ci` on commits `5295b3d`, `4e2b92e` and `b311015`; `tile-route-5` |
| coverage of the top's RTL | 90% of lines and branches | 97.3% of lines, 96.8% of branches | `make ci` on commit `b311015` (97.2% and 96.6% on `5295b3d` and `4e2b92e`) |
| top cells at synthesis (own logic) | at most 1.5 x 36,000 | 49,602 by Yosys's count without buffers, flattened before mapping with the test controller and the IEEE 1687 network kept whole (the size check ran on 51,977 of `top-size-3`) | `top-route-23`, commit `0988a2e` |
| tile cells at synthesis | at most 1.5 x 50,000 | 45,534 (size check passed) | `tile-route-5` |
| top setup slack at SS, placed, ideal clocks | -56 ps | on the current RTL +12.1 ps placed, -5.4 ps after the tree (`top-route-27`); on the RTL of commit `0988a2e` +1.8 ps placed, -2.2 ps after the tree (`top-route-23`), -317.8 ps routed and extracted without repair, -45.0 ps on the ECO stage's estimate and -176.2 ps routed and extracted after it (`top-route-25`); -183.1 ps after the ECO stage with the whole top routed again, -159.4 ps after the threshold stage (`top-route-26`); before it, with the edge band on the rebuilt tile's views -2.3 ps placed, -4.3 ps after the tree, -218.8 ps at global route without repair (`top-route-22`); +5.9 ps placed, +0.2 ps after the clock tree, -436.5 ps at global route without repair; -526.8 ps routed and extracted without repair; -150.8 ps after the ECO stage (lock bank 3's `update_side` to bank 0's `write_pending`, 279 endpoints); -567.8 ps routed and extracted from the floorplan with 0.032 um pins, -50.5 ps on the ECO stage's estimate before its route; with the trunk clock stage -2.7 ps after the tree | `top-route-27`; `top-route-23`; `top-route-25`; `top-route-26`; `top-route-17`; `top-route-18`; `top-route-19`; `top-route-20`; `top-clock-2` |
| top hold slack at FF, placed | 0 ps | on the current RTL +14.1 ps placed, +10.1 ps after the tree (`top-route-27`); on the RTL of commit `0988a2e` +13.9 ps placed, +13.7 ps after the tree (`top-route-23`), -48.9 ps routed and extracted without repair, +5.9 ps on the ECO stage's estimate and -17.5 ps routed and extracted after it (`top-route-25`); -12.8 ps after the ECO stage with the whole top routed again, -0.7 ps (one endpoint) after the threshold stage (`top-route-26`); before it, with the edge band on the rebuilt tile's views +13.6 ps placed, +13.7 ps after the tree, -45.2 ps at global route without repair (`top-route-22`); +13.6 ps placed, +12.8 ps after the clock tree, -168.5 ps at global route without repair; -51.9 ps routed and extracted without repair; -18.2 ps after the ECO stage (9 endpoints at the reply queue SRAM's write data); -153.2 ps routed and extracted from the floorplan with 0.032 um pins (microcode copy 2's SRAM, its clock 170 ps late), +6.1 ps on the ECO stage's estimate; with the trunk clock stage +12.6 ps after the tree | `top-route-27`; `top-route-23`; `top-route-25`; `top-route-26`; `top-route-17`; `top-route-18`; `top-route-19`; `top-route-20`; `top-clock-2` |
| spine tracks at SRAM columns (R11) | no overflow | on the RTL of commit `0988a2e` with clock leaves split at the SRAM row 520 overflows at the global route after the clock tree, 510 of them vertical under the SRAM row, whose detailed route left 28 violations, none at the channel mouths (`top-route-24`, `top-route-25`), and the ECO stage's full route of the repaired top none (`top-route-26`); before the split 496 overflows in 335 gcells at the global route after the clock tree, 277 at the south mouth of microcode copy 1's channel and 107 at copy 2's, on the SRAMs' read and write data, and 159 at placement, 5 of them horizontal over the SRAMs (`top-route-23`); before it 697 overflows in 427 gcells at the global route after the clock tree, all in the spine, 276 and 266 at the south mouths of the channels of microcode copies 2 and 1, none at the die's edges; 286 at placement, 5 of them horizontal over the SRAMs; before the edge band 749 after the tree (`top-route-20`), most of the rest along the die's edges | `top-route-24`; `top-route-25`; `top-route-23`; `top-route-22`; `top-route-20` |
| top outline | rectangle, about 400 x 240 um | 400.24 x 437.18 um, spine 225.50 um, tile rows 2.16 um from the north and south edges, tile columns at 0, 100.08, 200.16 and 300.24 um, bumps 8 x 9 at 50 um from (25.00, 18.59) um (the routed tops up to `top-route-21` had 400.24 x 432.86 um, the tiles at the edges) | `top-place-9`, `top-route-22` |
| tile width | multiple of 100 um | 100.00 x 103.68 um | `tile-eco-4` |
| SLVT cells per level | at most 25% | top 2.6% (2,068 of 80,980 cells) after the threshold stage (`check-vt-top` on `top-route-26`); 1.8% (1,480 of 80,980 cells) in the final stage's report of `top-route-25`, not run through `check-vt-top`; before it 0.6% (445 of 80,351 cells) routed, 1.5% (1,251 of 82,383) after the ECO stage; tile 0.6% (313 of 51,684) | `check-vt-top` on `top-route-26`, `top-route-18`, `top-route-19`; `check-vt-tile` on `tile-route-5` |
| static IR drop, tile, power virus | at most 0.5% | 0.31% | `tile-route-5` |
| flat static IR drop, power virus | at most 2.4% | VDD 1.40%, VSS 1.84% (`runs/top_flat_ir_*.png`) | `check-flat-ir` on `top-route-19` |
| tile sign-off, every mode | SIGNOFF PASS | SIGNOFF PASS, 26 checks (setup +29.8 ps at SS, hold +15.0 ps at FF, slew, DRC, LVS, equivalence with `code_mask` free, IR 0.31%, power 13.47 mW, clock skew 32.7 ps, clock pin slew 43.3 ps against 60 ps, gatesim, mutants 26 of 30 and 17 of 20) | `tile-route-5`, RTL and scripts of commit `0988a2e` |
| static IR drop, top, power virus | at most 1.9% | 1.84% (12.9 mV) on VSS, 1.49% on VDD (IR check passed) | `top-route-26` |
| top sign-off, every mode | SIGNOFF PASS | not signed off: on the routed top after its ECO and threshold stages, every check but bench, coverage and mutants, in three runs: 15 pass in the first (equiv 6 of 6, rtl, gatesim 20 of 20, structure, crossings 10 of 10, placement, grid, macros, power 212.11 mW, IR 1.84%, corners, size, levels, lock, design), and LVS and parasitics pass every item but their pending rows, since removed; slack (setup -159.4 ps, output setup -95.6 ps, hold -0.7 ps) and slew (135 pins at SS) are open; in a second run sdc, constrained and exceptions pass, and routing and clocks pass every item but their pending rows, since removed; drc, run on its own on 361 of 1,804 windows (41 minutes), finds 4 markers of M6 horizontal width at one tile column edge | `top-route-26` |

Figures marked as estimates rest on the SRAMs' typical-only views and on
the stated SRAM power estimate.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design` on the tile, the bench at `LANES` of 5 and 3 (`check-lanes`), the BIST status crossing cases (`check-status-crossing`), the bench on copies of the RTL with planted faults of AXI4-Lite writes and of microcode writes across a `test_mode` change, which it must report (`check-bench-faults`), the tile through global placement, `signoff run --early` on both levels, and the tile's floorplan check with its planted faults |
| `make model` | the two Murphi models of the lock protocol (needs `rumur`) |
| `make tile-place`, `make top-place` | each level to a placed database under `build/` (the top's stage ends with a global route of the placed top and the spine check) |
| `make tile-views`, `make top-final` | the tile to GDS with its LEF and Liberty views; the top through its clock tree, routing, two rounds of the ECO and threshold stages, and GDS |
| `make signoff` | every level through its layout stages, `signoff run` on each, and the project's own checks, each shown failing on a planted fault: the bench at the other lane counts and on planted faults of AXI4-Lite and microcode writes, the BIST status crossing, four-state reset, Vt mix, scan shift, R8 and R9 netlist runs, the code_mask reset proof, flat timing, flat IR and the floorplan checks |
| `make check-four-state`, `check-vt-tile`, `check-scan-top`, `check-code-mask`, `check-flat-timing`, `check-flat-ir` and the others in `flow/checks_*.mk` | one of the project's own checks |

The test command is `make ci`; `.ci/run` installs what it needs and calls
it.

The flow stitches each tile's two `scan_in` pins into the top's chains,
where synthesis leaves them tied to 0. The sign-off configuration holds
those 16 pins at 0 with `scan_en` for its comparisons (`[[inserted]]`
`hold`), since with `scan_en` at 0 the tiles take their functional inputs;
on the placed top of commit `6c8b84f` the equivalence check then passed 6
of 6 items. No item stands open against the sign-off command itself.

Tools: the machine's `signoff` command is the project's sign-off; Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`) are used where they are
installed; `rumur`, `jq` and `xvfb` come from Debian's packages.

## Documents

| document | contents |
| --- | --- |
| `doc/specification.rst` | the design: pipeline, lock table, units, tile, resets, BIST, scan, clocks, power |
| `doc/interface.rst` | ports, registers, instruction set and ordering outcomes |
| `doc/floorplan.rst` | top floorplan with its derived sizes |
| `doc/flow.rst` | the implementation flow and its settings |
| `doc/verification.rst` | the testbench and its runs |
| `doc/protocol_models.rst` | the Murphi models of the lock protocol |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `runs/` | the run table and the records of the runs that decided something |
