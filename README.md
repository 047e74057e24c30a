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

![routed top of run top-route-27](runs/top_final.png)

The design is **not signed off**: the tile is, the top is not. The RTL was
frozen at commit `6c8b84f` and changed at commit `0988a2e` to mend four
defects, at commit `6158294` to mend microcode writes across a
`test_mode` change and at commit `17a28eb` to mend microcode writes that
the locking SIB's shutting meets in test mode, each with a testbench case
that failed before (see *RTL freeze* in the specification). A later change
needs a reason from a run report, a review finding or a failing test. No
ECO script or patch stands outside the flow: every ECO of the top is a
stage of `make top-final`.

The tile is routed to GDS with its views on the current RTL, and its
sign-off run gives SIGNOFF PASS in every mode (run `tile-route-7`, the
GDS that `make` builds from a clean checkout of the current scripts,
from synthesis to views in 2 h 25 min, or 5 h 01 min with the same
figures on the slower machine of run `tile-route-8`: setup +27.4 ps at SS,
hold +14.9 ps at FF, static drop 0.31%, DRC and LVS clean, equivalence
with `code_mask` free). Its figures from the clock tree on differ from
those of runs `tile-route-5` and `tile-route-6` with the same scripts on
a newly installed machine; the cause was not found.

The last finished layout of the top is run `top-route-27`, on the RTL of
commit `6158294`, before the change of commit `17a28eb`; every top layout
figure below that names it is of that RTL. Made by `make top-final` on the
tile views of run `tile-route-6`, it ends with no router violation, setup
+1.9 ps at SS and hold +9.2 ps at FF; 80,900 cells, 1.3% of them SLVT.
Its sign-off passes every check but electrical (93 pins over the slew
limit at SS, worst 0.693 ns against 0.32 ns, and one pin 0.05 fF over its
capacitance limit), with slack in every mode and corner (setup +1.89 ps,
output setup +4.3 ps, hold +10.0 ps), drc with no marker on 361 of 1,804
windows, power 211.7 mW and IR drop 1.84% against 1.9%. The project's flat
timing on its netlists fails setup by 252.5 ps at SS on paths into the
tiles, and the R8 netlist run on its global route's netlist fails on a
handler table entry seen on `nbr_out_data` in test mode.

The top on the current RTL is run `top-route-28`, made by `make
top-final` from an empty build folder on the tile views of run
`tile-route-7`, and not finished: placed, setup +1.6 ps at SS and hold
+14.1 ps at FF; after the clock tree -5.0 ps and +14.1 ps (skew 102.5 ps
at SS); the global route overflows in 315 gcells, nearly all under the
SRAM row at the mouths of the microcode channels; the detailed route
leaves one router violation (setup -194.5 ps and hold -47.8 ps
extracted), and the first ECO round's repair reads -20.7 ps and +9.0 ps
on its estimate. The route of that repair, the second round, the final
stage and sign-off have not run to an end. Its
chain order puts flip-flops that drive `nbr_out_data` and `axil_rdata`
downstream of code flip-flops on two of the chains into the tiles' masked
chains, so a shift in test mode carries code flip-flops' bits to those
ports (`runs/top-route-28.rst`); nothing was changed for it. On its clock
tree's netlist the scan shift and R9 netlist runs pass; the R8 run had
not ended, and its dump of the output ports in test mode holds no table
word. Run `top-route-29` makes the top again from an empty build folder,
with the same scripts, on the views of run `tile-route-8` (whose figures
are those of run `tile-route-7`); through placement it printed the
figures of run `top-route-28` (49,709 cells at synthesis, setup +1.6 ps
and hold +14.1 ps placed), and its clock tree stage had not ended when
this was written. The top on the current RTL is not signed off.

Open items stand in `signoff/pending`, and the table below gives each
target against the latest measured figure and the run that made it.

| target | limit | measured | run |
| --- | --- | --- | --- |
| message interval, 32-instruction handlers, no lock conflict | at most 2.5 cycles | 1.941 (the worse of all lock addresses in bank 0 and spread addresses) | bench `test=throughput` in the landing checks on commit `d609814` (RTL of commit `17a28eb`) |
| header to first instruction, uncontended | at most 9 cycles | 8 | bench `test=throughput` in the landing checks on commit `d609814` |
| testbench mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30, 18 of 20; tile's modules 26 of 30, 17 of 20 | `make ci` on commit `d609814`; `tile-route-7` |
| coverage of the top's RTL | 90% of lines and branches | 97.6% of lines, 97.1% of branches | `make ci` on commit `d609814` |
| top cells at synthesis (own logic) | at most 1.5 x 36,000 | 49,689 by the size check's count (49,709 in the synthesis log), flattened before mapping with the test controller and the IEEE 1687 network kept whole; size check passed | `top-route-28` (`signoff run --only size` on its synthesis) |
| tile cells at synthesis | at most 1.5 x 50,000 | 45,534 (size check passed) | `tile-route-7` |
| top setup slack at SS, placed, ideal clocks | -56 ps | current RTL: +1.6 ps placed, -5.0 ps after the clock tree; RTL of commit `6158294`: +12.1 ps placed, -5.4 ps after the clock tree, +1.89 ps routed, at sign-off | `top-route-28`; `top-route-27` |
| top hold slack at FF, placed | 0 ps | current RTL: +14.1 ps placed, +14.1 ps after the clock tree; RTL of commit `6158294`: +14.1 ps placed, +10.1 ps after the clock tree, +10.0 ps routed, at sign-off | `top-route-28`; `top-route-27` |
| spine tracks at SRAM columns (R11) | no overflow | current RTL: 315 overflowing gcells at the global route after the clock tree, 312 of the 325 in the congestion report under the SRAM row at the microcode channels' south mouths; RTL of commit `6158294`: 404, and the detailed route left 217 router violations and the ECO rounds' full routes 1 and none | `top-route-28`; `top-route-27` |
| top outline | rectangle, about 400 x 240 um | 400.24 x 437.18 um, spine 225.50 um, tile rows 2.16 um from the north and south edges, tile columns at 0, 100.08, 200.16 and 300.24 um, bumps 8 x 9 at 50 um from (25.00, 18.59) um | `top-place-9`, `top-route-22`, `top-route-27` |
| tile width | multiple of 100 um | 100.00 x 103.68 um | `tile-eco-4` |
| SLVT cells per level | at most 25% | top 1.3% (1,040 of 80,900 cells); tile 1.1% (565 of 51,617) | `check-vt-top` on `top-route-27`; the final stage of `tile-route-7` |
| static IR drop, tile, power virus | at most 0.5% | 0.31% | `tile-route-7` |
| flat static IR drop, power virus | at most 2.4% | VDD 1.37%, VSS 1.84% (12.86 mV at the handler table SRAM); inside the tiles at most 0.92% (`runs/top_flat_ir_*.png`) | `check-flat-ir` on `top-route-27` |
| tile sign-off, every mode | SIGNOFF PASS | SIGNOFF PASS, 27 checks (setup +27.4 ps at SS, hold +14.9 ps at FF, slew, DRC, LVS, equivalence with `code_mask` free, IR 0.31%, power 13.53 mW, clock skew 34.4 ps, gatesim, mutants 26 of 30 and 17 of 20, figures within 2% of the record) | `tile-route-7`, the GDS of the scripts and tile RTL of commit `0988a2e` (the tile's RTL is unchanged since) |
| static IR drop, top, power virus | at most 1.9% | 1.84% (12.9 mV) on VSS, 1.37% on VDD (IR check passed) | `top-route-27` |
| top sign-off, every mode | SIGNOFF PASS | not signed off. On the current RTL no sign-off run has been made (run `top-route-28` is not finished). On the RTL of commit `6158294`, every check but coverage and mutants (run in the landing checks on that RTL) in four folders; electrical open (93 pins over the slew limit at SS, one over the capacitance limit); every other check passes, slack in every mode (setup +1.89 ps, output setup +4.3 ps, hold +10.0 ps), drc with no marker on 361 of 1,804 windows, power 211.7 mW, IR 1.84%, levels | `top-route-27` |

Figures marked as estimates rest on the SRAMs' typical-only views and on
the stated SRAM power estimate.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design` on the tile, the bench at `LANES` of 5 and 3 (`check-lanes`), the BIST status crossing cases (`check-status-crossing`), the bench on copies of the RTL with planted faults of AXI4-Lite writes and of microcode writes across a `test_mode` change or the locking SIB's shutting, which it must report (`check-bench-faults`), the tile through global placement, `signoff run --early` on both levels, and the tile's floorplan check with its planted faults |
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
