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

![placed top](runs/top_place.png)

The design is **not signed off**. The tile is routed to GDS with its views, and its sign-off run fails on four checks; the top is
placed on its floorplan and globally routed, with overflow left at the west
end of the spine and over the memory port's tile, and has no clock tree or
detailed route yet. Open items stand in `signoff/pending`, and the table
below gives each target against the latest measured figure and the run that
made it.

| target | limit | measured | run |
| --- | --- | --- | --- |
| message interval, 32-instruction handlers, no lock conflict | at most 2.5 cycles | 1.957 (the worse of all lock addresses in bank 0 and spread addresses) | bench `test=throughput`, commit `bb56876` |
| header to first instruction, uncontended | at most 9 cycles | 8 | bench `test=throughput`, commit `bb56876` |
| testbench mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | mutants on commit `bb56876` |
| top cells at synthesis (own logic) | at most 1.5 x 36,000 | 51,977 by the sign-off size check (51,996 by the flow's count) | `top-size-3` |
| tile cells at synthesis | at most 1.5 x 50,000 | 45,512 | `top-size-3` |
| top setup slack at SS, placed, ideal clocks | -56 ps | +78.7 ps; -99.2 ps with global-route parasitics | `top-place-3` |
| top hold slack at FF, placed | 0 ps | +13.8 ps | `top-place-3` |
| spine tracks at SRAM columns (R11) | no overflow | 215 horizontal-overflow gcells over the SRAMs, 4,728 overflow in all | `top-place-3` |
| top outline | rectangle, about 400 x 240 um | 400.00 x 367.74 um, spine 160.38 um, bumps 8 x 8 at 50 um from (25.00, 8.87) um | `top-place-3` |
| tile width | multiple of 100 um | 100.00 x 103.68 um | `tile-route-3` |
| SLVT cells per level | at most 25% | top 6.5% placed | `top-place-3` |
| static IR drop, tile, power virus | at most 0.5% | 0.32% | `tile-route-3` |
| static IR drop, top (estimate) | at most 1.9% | VDD 1.70%, VSS 1.76% (earlier floorplan, typical corner, uniform activity) | `top-place-2` |
| tile sign-off, every mode | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass (setup +5.4 ps at SS, hold +8.7 ps at FF, skew 39.7 ps, DRC, LVS, IR 0.32%, power 14.08 mW); slew (35 pins, worst 0.3527 ns), gatesim `test=lsib` on the final netlist, mutants 24 of 30 and the record fail | `tile-route-3` |
| top sign-off | SIGNOFF PASS | not run: no clock tree or routing yet | |

Figures marked as estimates rest on the SRAMs' typical-only views and on
the stated SRAM power estimate.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: `signoff run --only lock,design,bench` on both levels, the tile through global placement, `signoff run --early` on both levels, and the floorplan and scan check |
| `make model` | the two Murphi models of the lock protocol (needs `rumur`) |
| `make tile-place`, `make top-place` | each level to a placed database under `build/` (the top's stage ends with its global route and the spine check) |
| `make tile-views`, `make top-route` | the tile to GDS with its LEF and Liberty views; the top through its clock tree and routing |
| `make signoff` | every level through its layout stages, `signoff run` on each, and the project's own checks: four-state reset, Vt mix, scan shift, R8 and R9 netlist runs and the floorplan checks, each shown failing on a planted fault; it fails today, since the top has no GDS |
| `make check-four-state`, `check-vt-tile`, `check-scan-tile`, `check-r8-rtl`, `check-r9-rtl` and the others in `flow/checks_*.mk` | one of the project's own checks |

The test command is `make ci`; `.ci/run` installs what it needs and calls
it.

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
