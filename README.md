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

The design is **not signed off**. Both levels are placed on the designed
floorplan. The tile is routed to GDS with its views written, and its first
sign-off run fails on setup (-42.7 ps), slew and one DRC rule (see
`runs/tile-route-2.rst`); the top has been routed globally only, with overflow in the spine. Both levels are about
twice their planned size (see `runs/tile-place-1.rst`). The table below gives
each target against the latest measured figure and the run that made it;
open items stand in `signoff/pending`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| message interval, 32-instruction handlers, no lock conflict | at most 2.5 cycles | 1.929 (the worse of all lock addresses in bank 0 and spread addresses) | bench `test=throughput`, run `mutants-3` |
| header to first instruction, uncontended | at most 9 cycles | 8 | bench `test=throughput`, run `mutants-3` |
| tile setup slack at SS, placed, ideal clocks | 0 ps | +7.5 ps | `tile-place-1` |
| tile hold slack at FF, placed, ideal clocks | 0 ps | +13.9 ps | `tile-place-1` |
| top setup slack at SS, placed, ideal clocks | 0 ps | -267.0 ps, all of it on the three AXI4-Lite ready outputs; worst `core_clk` path +17.7 ps; -590.1 ps with global-route parasitics | `top-place-2` |
| tile utilization | 58% | 57.9% | `tile-place-1` |
| tile width | multiple of 100 um | 100.00 x 115.56 um | `tile-place-1` |
| SLVT cells per level | at most 25% | tile 0%, top 22.9% | `tile-place-1`, `top-place-2` |
| static IR drop, tile (estimate) | at most 0.5% | 0.37% (2.6 mV, uniform activity, before the clock tree) | `tile-place-1` |
| static IR drop, top (estimate) | at most 1.9% | VDD 1.70%, VSS 1.76% (typical corner, uniform activity, not the power virus) | `top-place-2` |
| cells, eight tiles and top | about 218,000 | 8 x 51,557 + 123,610 = 536,066 placed (the top from an early netlist; 107,886 at synthesis today) | `tile-place-1`, `top-place-2` |
| testbench mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | `mutants-3` |
| spine tracks at SRAM columns (R11) | no overflow | 5,767 horizontal-overflow gcells over the SRAM columns; M4 39,801 and M6 30,108 overflows in all | `top-place-2` |
| sign-off, every level and mode | SIGNOFF PASS | not run in full | |

Figures marked as estimates rest on the SRAMs' typical-only views and on
the stated SRAM power estimate.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: `signoff run --only lock,design,bench` on both levels, the tile through global placement, `signoff run --early` on both levels, and the floorplan and scan check |
| `make model` | the two Murphi models of the lock protocol (needs `rumur`) |
| `make tile-place`, `make top-place` | each level to a placed database under `build/` |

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
