Implementation flow
===================

Each level is built from its RTL to a placed database by Tcl scripts on
Yosys and OpenROAD, using the ASAP7 platform files of OpenROAD-flow-scripts
where they lie under ``$FLOW_HOME/platforms/asap7``. A level keeps its own
settings and floorplan in ``flow/LEVEL/`` (``setup.tcl``, ``floorplan.tcl``,
``clock.tcl`` and, once needed, ``eco.tcl``). What the levels share is in
``flow/lib/``. ``make`` drives the stages, and every stage writes its
database and reports to ``build/LEVEL/``.

This document describes the tile (``dispatch_tile``) first. The top uses the
same library with its own floorplan and stages (*Top level*).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - target
     - script
     - reads
     - writes
   * - synthesis
     - ``tile-synth``
     - ``flow/lib/synth.tcl``
     - RTL listed in ``designs/dispatch_tile.json``
     - ``synth.v``, ``reports/synth_stat.txt``
   * - floorplan
     - ``tile-floorplan``
     - ``flow/tile/floorplan.tcl``
     - ``synth.v``
     - ``floorplan.odb``, ``reports/floorplan.rpt``
   * - global placement
     - ``tile-gplace``
     - ``flow/lib/global_place.tcl``
     - ``floorplan.odb``
     - ``gplace.odb``, ``reports/gplace*.rpt``, ``reports/scan.rpt``
   * - placement
     - ``tile-place``
     - ``flow/lib/place.tcl``
     - ``gplace.odb``
     - ``place.odb``, ``reports/place*.rpt``, ``reports/place.png``
   * - power and drop estimate
     - ``tile-ir``
     - ``flow/lib/ir.tcl``
     - ``place.odb``
     - ``reports/power.rpt``, ``reports/ir.VDD.rpt``, ``reports/ir.VSS.rpt``
   * - clock tree
     - ``tile-cts``
     - ``flow/lib/cts.tcl``
     - ``place.odb``
     - ``cts.odb``, ``reports/cts*.rpt``
   * - routing
     - ``tile-route``
     - ``flow/lib/route.tcl``
     - ``cts.odb``
     - ``groute.odb``, ``route.odb``, ``reports/groute*.rpt``,
       ``reports/route.drc.rpt``
   * - ECO on the extracted routes
     - ``tile-eco``
     - ``flow/tile/eco.tcl``
     - ``route.odb``, ``route.spef``
     - ``eco.odb``, ``reports/eco*.rpt``
   * - repair of the rerouted tile
     - ``tile-eco-timing``
     - ``flow/tile/eco_timing.tcl``
     - ``eco.odb``
     - ``eco_timing.odb``, ``reports/eco_timing*.rpt``
   * - fill check, GDS and extraction
     - ``tile-final``
     - ``flow/lib/final.tcl``
     - ``eco_timing.odb``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``,
       ``final.spef``, ``reports/final*.rpt``, ``reports/final.png``
   * - hand-off views
     - ``tile-views``
     - ``flow/lib/views.tcl``
     - ``final.odb``, ``final.spef``
     - ``views/dispatch_tile.lef``, ``views/dispatch_tile_CORNER.lib``

``tile-ci`` runs synthesis, floorplan and global placement, and is the
target that CI runs for the tile. It fails on any of the checks listed under
*Checks*.

A stage starts from the database that the previous stage saved, so a stage
can be repeated alone. Each stage depends on a key file
(``build/tile/STAGE.key``) that holds the checksums of its inputs: the
previous database, the scripts and settings it uses, and for synthesis the
RTL, whose package sets ``LANES``. The key is rewritten only when that
content changes, so a file that is touched but not changed rebuilds
nothing. The placer's and the routers' results depend on the thread count,
so each OpenROAD stage runs at a count fixed in its makefile, whatever
``THREADS`` is given: the tile at four threads to its clock tree and
twelve from routing on, and the top at twelve.

Synthesis
---------

Synthesis reads the RTL with ``read_slang`` and maps it to the slow (SS)
libraries. The hierarchy is kept through the generic passes and the
mapping, so that every module is mapped on its own, and the tile is
flattened before the netlist is written.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - libraries
     - SS, LVT and RVT for mapping, LVT for flip-flops
     - SLVT is left to timing repair, and the stage reports count it
       against the limit of a quarter of the cells
   * - adders
     - Kogge-Stone carry lookahead of the platform's common map; no
       full-adder map
     - a ripple of full adders is too slow for 64-bit sums at this period
   * - mapping script
     - ``abc_speed.script`` with the period (1111 ps) as delay target; at
       the top without the script's closing ``buffer`` step
     - the area script gave more cells and more area on this design; the
       floorplan removes every synthesis buffer, so the top's netlist is
       counted without them
   * - flip-flop names
     - ``splitnets`` and ``rename -wire`` ahead of ``dfflibmap``
     - registers keep their RTL names (``g_lane[0].u_lane.buffer[5]$_DFFE_PP_``),
       which scan chain selection and equivalence rely on
   * - clock gates
     - ``clock_gate`` is read from ``flow/lib/clock_gate.v``, a cell version
       holding ``ICGx2_ASAP7_75t_R``; Yosys ``clockgate`` puts every enable
       shared by eight or more registers behind an ``ICGx1`` of the
       flip-flops' flavour, with ``SE`` tied low
     - the kit has no enable flip-flop, so an enabled register costs a
       multiplexer a bit; a register whose synchronous reset overrides its
       enable keeps the multiplexer, so that the reset needs no clock
       enable
   * - cells not used
     - the platform's ``*x1p*`` and ``*xp*`` cells, ``DFFHQx4``; at
       synthesis also ``SDF*``, ``ICG*``, negative-edge flip-flops and
       latches
     - ``DFFHQx4`` has no scan twin; scan flip-flops come from the scan
       swap only

Plain flip-flops map to ``DFFHQNx*``, whose only output is inverted, and
the netlist carries about one inverter for each flip-flop whose output
feeds another flip-flop or a port. Clock gating took the tile from 50,830
to 45,818 cells and the top's own logic from 119,334 to 78,883 (run
``top-size-3``).

Scan
----

At the floorplan every ``DFFHQNxN`` is replaced in the database by
``SDFHxN`` of the same threshold flavour, with ``SE`` on ``scan_en``. The
clock gates of the RTL keep their test enable (``scan_en``), and the gates
that synthesis inferred, whose ``SE`` is tied low, have it joined to
``scan_en``, so that every register behind them shifts.
After global placement the flip-flops are stitched into two chains by
location.

.. list-table::
   :header-rows: 1

   * - chain
     - input
     - output
     - contents
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - code-holding registers: ``fetch_rsp_data_q``, ``issue_start_q``,
       ``issue_length_q`` and, in every lane, ``buffer``, ``start``,
       ``length``, ``execute_operation``, ``execute_b_stored`` and
       ``execute_target_stored``, and the register files of lanes 0 and 1
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - every other flip-flop

Within a chain the flip-flops are ordered in vertical strips 8 um wide,
taken from west to east, up one strip and down the next. The register
files of lanes 0 and 1 fill chain 0 up to the length of chain 1 (2,787 and
2,704 flip-flops), so that the top can bring its 16 chains to one length.
They hold no code, and only lose observability while ``code_mask`` is 1.

``SDFH`` has only the inverted output ``QN``, and in shift mode ``QN`` is
the inverse of ``SI`` at the last edge, so every flip-flop inverts the
chain. A value shifted into ``scan_in`` appears at ``QN`` of the flip-flop
at position ``k`` (the first is position 1) inverted ``k`` times, and the
register value, the inverse of ``QN``, inverted ``k + 1`` times. A chain of
``N`` flip-flops returns its input at ``scan_out`` inverted ``N`` times.
Chain 0 leaves the tile through a NOR with ``code_mask``, so
``scan_out[0]`` is 0 while ``code_mask`` is 1 and otherwise carries
``N + 1`` inversions. The chain lengths are written to ``reports/scan.rpt``.

Floorplan
---------

The tile is logic only, 100 um wide so that all eight copies see one bump
pattern, with all pins on the south edge, which faces the spine.

Outline
~~~~~~~

The core height ``H`` follows from the cell area ``A`` after the scan swap
and the removal of synthesis buffers, the growth ``g`` of cell area during
placement (repair and resizing), the utilization ``u`` of 58% and the core
width ``W``:

``H = A g / (u W)``

``H`` is rounded up to a whole number of row pairs (0.54 um), so that both
edges of the core carry a VSS rail and the north and mirrored south copies
see the same rails. The core is inset 0.216 um from the east and west
edges (four sites) and 0.54 um from the north and south edges. The die is
therefore ``H + 1.08`` um high and on the 1 nm manufacturing grid.

.. list-table::
   :header-rows: 1

   * - quantity
     - value at ``LANES`` = 4
   * - ``A``
     - 5,988 um2
   * - ``g``
     - 1.10, measured from the floorplan to the placed tile
   * - ``W``
     - 99.522 um (1843 sites)
   * - ``H``
     - 114.48 um (424 rows)
   * - die
     - 100 x 115.56 um

Pins
~~~~

The tile has 1,096 signal pins at ``LANES`` = 4. All are on the south edge,
on every second M3 track (0.072 um) and every second M5 track (0.096 um),
which gives 2,405 slots over the 99 um between 0.5 um from each corner.
Pins are spread evenly over the slots in the order below, each bus in bit
order, so the mean pitch is 0.090 um and the top meets every bus in one
piece. The clock pin ``clk`` is on the M5 track nearest the middle of the
edge (x = 50.028 um), where the trunk tap of the top reaches it.

.. list-table::
   :header-rows: 1

   * - from west
     - ports
     - count
   * - 1
     - ``scan_in``
     - 2
   * - 2
     - ``mem_req_*``, ``mem_rsp_*``
     - 250
   * - 3
     - ``issue_*``, ``done``, ``done_error``
     - 279 + 2 ``LANES``
   * - 4
     - ``exec_limit``, ``rst_n``, ``test_mode``, ``scan_en``, ``code_mask``, ``clk``
     - 21
   * - 5
     - ``fetch_*``
     - 276
   * - 6
     - ``reply_*``
     - 258
   * - 7
     - ``scan_out``
     - 2

Issue and fetch sit near the middle, because the issue bus comes from the
dispatcher at the centre of the spine and the microcode copy that feeds a
tile pair sits under the middle of its column. The memory and reply chains
both run west to east along the spine. The memory pins are on the west
side and the reply pins on the east side, so each chain stage of a column
meets one group of the tile pair. The scan ports are at the ends, where
the chains start and end.

Taps
~~~~

Taps and endcaps (``TAPCELL_ASAP7_75t_R``) are placed by the platform's
``tapcell.tcl``, 25 um apart, within the 30 um rule.

Power grid
~~~~~~~~~~

The grid has M1 rails on every row boundary, M5 straps running north to
south and M6 straps running east to west. The M6 straps are the supply
pins of the tile, and the top reaches them from its M7 straps. Each strap
pair (VDD then VSS) is centred in its period. The M5 period divides the
100 um width, so abutted tiles continue the pattern with the same spacing
across their edges, and the M6 period divides the core height.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pair spacing
     - period
     - share of tracks
   * - M1
     - 0.018 um
     -
     - rows (0.27 um)
     -
   * - M5
     - 0.12 um
     - 0.072 um
     - 5 um
     - about 8%
   * - M6
     - 0.288 um
     - 0.096 um
     - 4.98 um (23 periods)
     - about 15%

The tile may drop 0.5% of the supply from its M6 pins (3.5 mV at the
typical corner), its share of the 2.4% budget. The drop is dominated by the
M1 rails between M5 straps and by the M5 straps between M6 straps, and
both fall with the square of the strap period. The grid was chosen from a
static analysis of the placed tile (``tile-ir``) with each strap period in
turn, all M6 shapes taken as sources, at the typical corner and a toggle
rate of 0.3 on every net (25 mW). These figures are estimates. The clock
tree is not built yet, so each lane clock gate drives its whole lane and
shows a local drop of about 10 mV, which the tree will spread. They are
left out below, as are the first rows, whose port buffers switch 10 fF
loads at the same rate and reach 3.9 mV.

.. list-table::
   :header-rows: 1

   * - M5 period, width
     - M6 period
     - worst drop inside the core, VDD and VSS
   * - 10 um, 0.12 um
     - 10 um
     - 8.6 mV, 8.0 mV
   * - 5 um, 0.12 um
     - 10 um
     - 3.1 mV, 3.2 mV
   * - 5 um, 0.12 um
     - 5 um
     - 2.6 mV, 2.5 mV
   * - 5 um, 0.216 um
     - 5 um
     - 2.4 mV, 2.1 mV
   * - 4 um, 0.12 um
     - 4 um
     - 2.1 mV, 1.9 mV

Periods of 5 um on both layers keep the core at about three quarters of the
budget and leave 92% of the M5 tracks and 85% of the M6 tracks to the
lanes. A wider M5 strap or a 4 um period gains little drop for several
percent of the tracks. The virus of the sign-off run keeps the lanes busy
while the ports are mostly idle, so the port rows are not expected to set
the figure, but this must be confirmed by the sign-off drop.

Placement
---------

Global placement is timing driven at a target density of 0.65. After the
chains are stitched, the placement stage puts a buffer
(``BUFx2_ASAP7_75t_R``) on every port but the clock, as sign-off requires
of a hardened block, and then runs ``repair_design``, detailed placement,
``repair_timing`` for setup at the slow corner and for hold at the fast
corner with a margin of 15 ps, and detailed placement again.

Timing uses two corners, ``slow`` (SS, 0.63 V, 100 C) and ``fast`` (FF,
0.77 V, 25 C), each with the LVT, RVT and SLVT libraries. Wires are
estimated from placement with the platform's layer resistance and
capacitance. Clock wires are estimated on M5, the layer the tree will use,
because the platform's default of 51 ohm/um for clock wires is nearly
three times that of M5. Signal routing is on M2 to M6 and the clock on M4
to M6. Clocks are ideal until the tree is built.

The flow reads the functional constraints with ``::clock_tree_built`` at 0.
It then removes the case analysis on ``scan_en``, ``test_mode`` and
``code_mask`` and cuts setup paths from these ports, for two reasons. Hold
on the shift paths (``QN`` to ``SI``) is repaired together with the
functional paths. And the resizer leaves a constant net alone, so
``code_mask``, which reaches 675 masking gates, would otherwise stay
unbuffered; its slew made the timer add about 300 ps to every masked path.
The sign-off modes set these ports by case analysis as usual.

Clock tree
----------

The clock stage starts from the placed tile and first takes out the hold
buffers of the placement stage, which were sized against ideal clocks.
It then spreads the placement once more from where it stands (routability
driven, at the placement density). The port buffers, the boundary
registers and their hold buffers had packed the rows along the south edge
to about 90%, and global routing overflowed there (10,324 overflows at the
first route, every one within 20 um of the edge). This spreading is not
timing driven, because timing-driven placement rebuffers the netlist and
removes the port buffers.

The tree is built for ``core_clk`` from the ``clk`` pin at the middle of
the south edge. The builder finds the four lane clock gates and treats
them as sinks of their own, builds one tree below each gate (1,099
registers each) and one for the 1,095 ungated registers, and balances the
gated branches against the ungated ones by their insertion delay. The
settings are in ``flow/tile/clock.tcl``.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - buffers
     - ``BUFx4``, ``BUFx8``, ``BUFx12f``, LVT; root ``BUFx12f``
     - LVT like the flip-flops, so the tree follows them across corners
   * - sink clusters
     - at most 20 sinks within 12 um
     - keeps the clock pin slew below 60 ps at the slow corner
   * - clock wire estimate
     - M5 (``set_wire_rc -clock -layer M5``)
     - the clock is routed on M4 to M6
   * - dummy loads
     - off (``-dont_use_dummy_load``)
     - the builder stops with CTS-0118, finding no physical cell for its
       dummy inverter

Once the tree exists, the constraints are read again with
``::clock_tree_built`` at 1, so the port budgets count from the mean clock
arrival with the tree in place. Setup and then hold are repaired at both
corners, with the hold margin of the placement stage (15 ps). Hold repair
may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which are
otherwise barred with the other fractional drives. Every port pays about
10% of the clock insertion delay in hold, because the outside arrival
follows the early clock of the reference register and the check the late
clock of the port register, with no common path credited. With plain buffers the repair put about three into each port path
(3,292 in the south 10 um), and with the delay cells it needs 1,339 there.

Routing
-------

Global routing uses M2 to M6 for signals and M4 to M6 for the clock, with
a capacity adjustment of 25% on every layer and the pin access points
computed first. The constraints are read again on the global route
parasitics. ``repair_design`` and then setup and hold repair run on those
parasitics, each followed by detailed placement and an incremental global
route.

Before detailed routing every row is filled, decaps first and fillers in
the remaining gaps, in all three threshold flavours because fill must
match the implant of its neighbours. The router then sees the M1 shapes of
the decaps.

The stage writes ``groute.odb`` and is then judged. It stops, before
detailed routing, when any global route cell overflows, when setup at the
slow corner is below -20 ps, or when hold at the fast corner is negative.
Detailed routing is on M2 to M6, which meets the tile's rule that no
signal rises above M6. Note that setup on the extracted layout has come
out 44 ps worse than at global route, not better.

ASAP7 has no antenna rules, so ``check_antennas`` runs but has nothing to
find.

ECO
---

The ECO stage (``flow/tile/eco.tcl``) works on the routed tile with the
parasitics extracted from it. It delays clock leaves whose registers arrive
more than 15 ps before the mean, splits every net with a load pin over 90%
of its slew limit into groups of at most 24 loads within 25 um, each behind
a ``BUFx6f`` at its centre, or doubles the drive of its driver, and then
runs ``repair_design``, setup repair by sizing alone and hold repair.
Unchanged cells are locked while the new and resized ones are legalized,
and every net of a new or resized cell is routed again. The split is needed
because ``repair_design`` judges a fix on an estimate of its own Steiner
tree with the average wire RC: on the routed tile it left a 74-load net at
353 ps at FF while its estimate read 205 ps (run ``tile-eco-4``).

Setup is repaired to a margin of 30 ps, because the reroute took a repair
to 10 ps down to -9.1 ps (run ``tile-eco-5``); with 30 ps the extracted
tile ended at +17.0 ps (run ``tile-eco-6``). In that run slew was judged
only before the reroute, and one pin that the reroute lengthened ended
0.9 ps over its limit. The stage now writes the rerouted tile and
extracts it in a session of its own (``flow/lib/extract.tcl``), gives the
driver of every net with a load over 95% of the limit twice its drive,
legalizes and reroutes as before, and checks again, for at most two rounds
(run ``tile-eco-7``). Extraction in the stage's own session left wire stubs
in the database that the GDS lacked, and sign-off's LVS failed on them.

The router can stop with DRT-1231 (a pin without an access point) on a net
that the repair did not touch: in run ``tile-route-4`` pin ``SI`` of a lane
register, 27 minutes into the reroute. The stage then lists the signal nets
of each named pin's instance in ``eco_unroute.txt`` and exits with status 3,
and the makefile starts it again, at most four times, with those nets'
wires destroyed along with the repaired ones, as the top's ECO route does.

The stage repairs on the wires from before its reroute, and the nets that
it routes again can come out longer than their estimate. In run
``tile-route-4`` a repaired +30.1 ps became -5.1 ps after the reroute, on
paths through a ``BUFx10`` of 64 loads over 19 x 23 um, and a ``BUFx24``
of 82 loads stayed over the slew check with no larger size to take. A
second stage (``flow/tile/eco_timing.tcl``) therefore extracts the
rerouted tile in a session of its own and writes it unchanged when setup
has 15 ps to spare and no load is over the slew check. Otherwise it splits
every net over the slew check and every net of more than 24 loads on a
path within 15 ps, as above, and repairs setup by sizing and then hold.
The nets that the split makes, and the nets of new cells, are timed on
their placement estimate, joined to the extracted parasitics of every
other net with ``flow/lib/spef_merge.py``, as at the top; without that the
resizer times a new net with no wire at all. The changed cells are
legalized and their nets routed again, with the same retry on DRT-1231
(``eco_timing_unroute.txt``).

Final stage and views
---------------------

The final stage connects the supplies of every cell added since the
floorplan and checks the placement. The database, the DEF and the netlist
(``final.v``, without taps, decaps and fill) are written before
extraction, which drops the router's patches. The GDS is streamed by
KLayout with the platform's ``def2stream.py`` and its technology file,
whose layer map is the kit's. The cells are read from the three cell GDS
files and stay instances in the tile's top cell. The technology file is
copied into ``build/tile`` with absolute LEF paths, because KLayout
resolves relative ones from the folder of the DEF and leaves out, with only
a warning, every via that it can't find.

Parasitics are extracted with the platform's ``rcx_patterns.rules`` and
written to ``final.spef``, which is read for each corner. The constraints
are read again between two reads of the SPEF, so that the port budgets
count from the extracted arrival and the loads they set are timed.

The views are written from ``final.odb`` and ``final.spef``. The abstract
(``views/dispatch_tile.lef``) is ``write_abstract_lef`` with every used
layer blocked. Each Liberty view is written in an OpenROAD session with
only its own corner loaded, because with several corners loaded the fast
view takes the slow clock-to-output delays. The constraints are a copy of
the functional SDC without ``set_driving_cell``, which
``write_timing_model`` would otherwise count into every arc (about 25 ps).
The mode ports are left free, so the shift paths have arcs too. The
derates stay in the views, because the top does not derate timing checks
of a macro.

Routed results
--------------

Figures of the routed tile at ``LANES`` = 4, from the stage reports of
run ``tile-route-5`` (RTL and scripts of commit ``0988a2e``). Setup is at
the slow corner and hold at the fast corner, in ps. Cells exclude taps,
decaps and fill, and utilization counts cells and taps over the core; from
the route stage on the stage report counts fill too (100%), so the ECO
stage's figure stands for the routed rows. The last two rows are on
parasitics extracted from the routed layout; the final row agrees with the
sign-off timing (setup +29.8 ps, hold +15.0 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - router violations
     - cells
     - utilization
   * - placement
     - +2.2
     - 0
     - +13.6
     -
     -
     - 47,528
     - 58.8%
   * - clock tree, after repair
     - +0.2
     - 0
     - +12.0
     -
     -
     - 51,362
     - 64.4%
   * - global route, before repair
     - -65.3
     - -6,228
     - +8.5
     - 0
     -
     - 51,362
     - 64.4%
   * - global route, after repair
     - +0.1
     - 0
     - +14.3
     - 0
     -
     - 51,481
     -
   * - detailed route, extracted
     - -43.1
     - -2,812
     - +12.1
     -
     - 0
     - 51,481
     -
   * - ECO stage, on its estimate
     - +30.0
     - 0
     - +15.0
     -
     -
     - 51,653
     - 64.7%
   * - final, extracted
     - +29.8
     - 0
     - +15.0
     -
     - 0
     - 51,684
     -

.. list-table::
   :header-rows: 1

   * - clock figure (final stage)
     - slow
     - fast
   * - mean insertion delay at the registers
     - 339 ps
     - 197 ps
   * - skew over all registers
     - 33 ps
     - 25 ps
   * - farthest register from the mean
     - 17 ps
     - 14 ps
   * - worst clock pin slew
     - 65 ps
     -
   * - clock buffers
     - 639
     -

The stage report's clock pin slew is at SS; sign-off judges the limit at
TT, where the same tile reads 43.3 ps. The routed tile has 365,691 um of
signal wire (M2 70,261, M3 122,490, M4 81,902, M5 67,134 and M6 23,903 um)
and 619,761 vias. Detailed routing took 50 minutes at twelve threads and
reached no violation in its seventh pass. Synthesis to views took 2 h 10 min
with other jobs beside it (run ``tile-route-5``). In run ``tile-eco-5``
the detailed route took eight passes, in 2 h 24 min at four threads while
other runs shared the machine, and the ECO stage's reroute 27 minutes at
twelve.

The worst setup paths start at the ungated issue registers of the tile
interface (``issue_lane_q``) and end in a lane (``mem_request_wdata``,
``execute_b_stored``). The lane registers behind their clock gates are
clocked about 35 ps before the ungated registers, so these paths lose
that much to skew. The loss grew from global route to the extracted
layout, and the repair on global route parasitics did not hold.

Top level
---------

The top runs the same library through ``flow/top/``: ``top-synth``,
``top-floorplan``, ``top-gplace``, ``top-place`` (which also writes a global
route of the placed design for the spine's track count), ``top-cts``,
``top-route``, ``top-eco``, ``top-eco-vt``, ``top-eco2``, ``top-eco-vt2`` and
``top-final``. A stage's key holds the
checksums of the flow files that it sources, of the SDC from global
placement on, and of the tile's views from the clock tree on. Synthesis sees
the tile as a black box, so its key holds a checksum of the ports of the
tile's view and not of its timing.

Two synthesis settings apply to the top alone. Register arrays are mapped
to flip-flops before the generic passes, because as memories they were
widened into words of 16 lanes (the dispatcher's held locks), whose
flip-flops then carried other lanes' names, and the comparison with the RTL
pairs registers by name. The top is also flattened after the generic
passes and before mapping, so that a port tied off at an instance reaches
the module's gates. Mapped and flattened afterwards, the message queue's
and the reply queue's ``read_block`` (tied low; the output block is now a
port of its own, ``data_block``, also tied low there) each drove 257 AND
gates through one inverter, which no later pass optimized. Flattening early took
the netlist from 52,039 to 48,886 cells. The test controller and the IEEE
1687 network stay whole through that optimization and are flattened after
mapping. The floorplan keeps their flip-flops off the scan chains by name,
and with them flattened the first stage of the controller's reset pipeline
merged with two other flip-flops that sample ``core_rst_n`` and was scanned
as ``u_mem_port.mem_rsp_ready``. Shifting then drove the core reset and the
code mask from chain 13's data, and the keyed flush of the code chains
failed. With the two units kept, synthesis gives 49,215 cells.

Global placement is timing-driven. Its repair once stopped on the net of the
scan enable (``RSZ-2008``, wire step options empty), so that net is left to
the placement stage's repair. On two trial floorplans the placer stopped
with ``GPL-0307`` (divergence) at the default growth of its density
penalty, each time just after a timing-driven net reweight, and placed at a
maximum factor of 1.02 an iteration (run ``top-place-8``). The floorplan in
use places at the default.

The side buses (message, reply and neighbor) are not left to the pin
placer, which packed each bus into 5 to 10 um at one end of its stretch of
the edge. The floorplan spreads each bus evenly over its stretch on the M4
and M6 tracks clear of the M6 straps, and stops if any port is left
without a place.

The clock stage builds the registers' trees of ``core_clk``, ``ctl_clk`` and
``tck`` with the stock builder. Before the tree is built the SRAM and tile
clock pins come off the net, because the builder puts macros on a tree of
their own. Each SRAM is then hung on a buffer of its own, of the size of
the nearest ungated register leaf's buffer, driven from the net above that
leaf. The tiles get the trunk of the plan's clock section: from the port
at the middle of the south edge to a root at the spine's middle, along the
spine to a tap at each tile column, and from each tap through a leaf
halfway to each of the column's two tile pins, every level a ``BUFx12f``
buffer, the horizontal part just south of the SRAM row. Before this
trunk the tiles were sinks of the builder, which read their insertion
delay from the views and balanced the top's registers against each tile
pin plus that delay with a line of delay buffers in every branch (26 on one
branch); the registers arrived at 782 ps at SS, and the 5% derates on the
branches that two registers do not share cost the worst setup path of run
``top-route-19`` about 80 ps. Now one line of delay buffers at the top of
the registers' tree, which every register shares, brings the register mean
to the latest tile pin plus the middle of the tile's insertion delay. On
the placement that run ``top-route-20`` routes (run ``top-clock-2``) the builder's
registers arrived at 460.9 ps on average and the tile pins at up to 282.9
ps, and six buffers of the line took 119 ps; after the clock stage the
registers arrived at 555.1 to 642.7 ps (mean 587.9 ps, skew 87.6 ps), where
the builder's tree on the same placement gave 147.3 ps of skew around a
mean of 788 ps. The repair after the tree started from setup -92.5 ps and
hold -60.5 ps (total -59,671 ps) instead of -138.8 ps and -89.1 ps
(-109,893 ps), and the stage ended with 2,282 fewer cells. Then, each
measured at the slow corner from the mean arrival of the top's registers:

- ``ctl_clk`` is timed with ``core_clk`` but has a tree of 166 registers, so
  delay buffers (``BUFx2``) go in at its root until the two means agree
  within half a buffer;
- each tile clock pin gets delay buffers until it arrives at the register
  mean less the middle of the tile's insertion delay (310 ps at SS), so the
  tiles' registers line up with the top's;
- clock gates whose registers arrive early are delayed as in the tile;
- registers that the builder left on branch nets move to the nearest leaf,
  groups of clock pins over 60 ps of slew get a buffer of their own, the
  registers of a leaf on the far side of the SRAM row from its buffer get
  a buffer of that size on their own side (run ``top-route-24``), and
  port registers more than 30 ps ahead of the register mean get a delay
  buffer (``flow/top/clock_repair.tcl``);
- each chain's flip-flops between its fixed points (the port, lockup
  latches and the tile's pin) are ordered by clock leaf and then by
  distance, and slew and capacitance are repaired on the new wires
  (``flow/top/scan_order.tcl``). Placement stitches by location, and in
  run ``top-scan-1`` the order cut the hold cells from 10,672 to 8,474.

Setup and hold are then repaired, hold with the kit's delay cells. Sign-off
holds port registers within 55.6 ps of the register mean and clock pins to
60 ps at the typical corner, and the clock stage meets both with half the
window kept for routing (run ``top-clock-1``).

The placement stage (``flow/top/place.tcl``) repairs slew and capacitance
with margins of 20%, since global routing read up to 40% more slew than the
placement estimate on about 3,000 pins (run ``top-route-12``).

The route stage (``flow/top/route.tcl``) follows the tile's, with M8 given
to global routing at no capacity and the detailed router held to M7 by
``set_routing_layers``. The clock tree's non-default rules are taken off
first, because the global router otherwise drops them one net at a time
under congestion and starts its rounds again each time. Each tile row is
then blocked on M1 to M6 from its outer edge to 1 um short of its spine
edge, since the tile's own obstructions leave 0.2 um gaps between tiles,
where run ``top-route-20`` put 57 M6 wires of port nets. The band between
a tile row and the die's edge (see *Floorplan*) stays open. Global routing
runs ten rounds against congestion (two left 7,034 overflows on the spine
of 175.50 um, ten left 1,091 in run ``top-route-10``). Slew, setup and hold
are then repaired on global route parasitics, each repair followed by an
incremental global route, only when the first route left no overflow.
Before that, every clock wire slower than 30 ps at SS on the route's
parasitics, and every clock pin over 60 ps, gets a repeater halfway, and
the whole design is routed again. The repeaters go in on placement
parasitics, since with the route's parasitics in force each insertion reran
the router's congestion search. An incremental route of the changed nets
searched the nets near every overflowing gcell instead and had not
finished after an hour (run ``top-route-17``), where the second full route
took 12 minutes at twelve threads. The router takes long clock nets on M4
and M5 and around congestion, where the estimate assumes M6, and in run
``top-clock-1`` that put the egress's output registers 149 to 169 ps after
the register mean; 24 repeaters brought every port register inside the
window.
Each repeater that the repair inserts reroutes its nets at once, and with
overflow left each reroute runs the router's overflow passes: in run
``top-route-12`` the repair of about 3,000 slew misses had not finished
after 25 minutes. The repair after detailed routing then takes its place. In run
``top-route-10`` hold went from -38.9 ps after the tree to -141.3 ps at
global route, on a gated clock branch whose routed wires gave 284.6 ps of
slew. The stage reports what
global routing leaves (overflow, setup below -20 ps, negative hold) but
routes in any case, so that every pass reaches GDS and a full sign-off run.
Detailed routing is a stage of its own (``flow/top/droute.tcl``), which
starts from the saved global route (``route_global.odb``) and stops after
at most 20 passes. The ECO stage (``flow/top/eco.tcl``) reads the extracted
routes at the slow, fast and typical corners, because sign-off also times
hold at the typical corner, where the derates on the longer clock paths
left scan paths 46 ps short in the first routed pass. When setup, hold,
slew or capacitance is missed, it first gives every clock wire slower than
30 ps at SS on the extracted routes, and every register clock pin over
60 ps of slew, a repeater, by the route stage's test: the detailed router
can lengthen a clock wire that the global route kept short, and in run
``top-route-20`` the wire from the register tree to the buffer of
microcode copy 2's SRAM clock (69.8 fF) took 184 ps at FF with that
buffer, which put the SRAM's clock about 170 ps after the registers that
feed it. On that run's extracted routes the test finds 20 drivers and the
stage inserts 21 repeaters, among them on the wires to four SRAM clock
buffers. It then repairs slew, capacitance, setup (by
sizing and buffering, since the route stage repairs nothing while overflow
is left) and hold, legalizes only new and resized cells, and routes the
whole top again (below). While the route stage repairs nothing, setup repair
here works on the worst fifth of the failing endpoints (``-repair_tns
20``) for at most 300 iterations, which bounds its run time. Wires read
from a parasitics file are sized against but not buffered again
(RSZ-0075), so setup repair gains what sizing gives: in run
``top-route-18`` the slew repair (393 buffers, 227 resized cells) took
setup from -526.8 to -140.8 ps, and setup repair then reached -138.2 ps.
That run (``top-route-19``) left 294 pins over the slew limit at
sign-off, and wires of 100 to 220 ps on the spine's nets to the far tiles
in its worst paths. The stage now takes each net still over a slew or
capacitance limit after that repair and repairs it again on a placement
estimate of its wire, buffered at half the length that the resizer takes
for a wire of least delay (75.5 um), since a routed net can be twice its
estimate. From there on, every net that the repair has split or made is
timed on its placement estimate, in a parasitics file per corner that
joins those nets' estimates to the extracted parasitics of the rest
(``flow/lib/spef_merge.py``); read back alone, the extracted file gave a
split net its whole old wire, with a thousand warnings of pins not on the
net and 467 slew violations. Hold repair weighs a delay cell at the hold
corner, where a cell of 60 ps is about 185 ps at the slow corner; in run
``top-route-19``, 95 of the 279 endpoints that failed setup at sign-off
had such a cell in their path and would have passed without it. Each hold
cell of the stage whose output then fails setup is made the smallest
delay cell that keeps hold met there with a third of the hold margin.
Tried on the routed database of ``top-route-18`` before run
``top-route-20``, the repaired top's estimate read setup -18.4 ps (total
-116.8 ps), hold +5.7 ps and no slew or capacitance violation, where the
stage of run ``top-route-19`` read -138.2 ps (total -10,646.3 ps) with 450
slew and 3 capacitance violations (307 nets repaired again, 10 hold cells
made smaller). Sign-off, on the extracted routes, is the judge. Every net gets its
guides from a full global route: an incremental route from the saved
guides would also search the nets near every overflowing gcell, as in the
route stage. The stage
also narrows any M7 port pin wider than the layer's 0.032 um and routes
its net again (565 pins in that run).
The detailed route runs in a session of its own
(``flow/top/eco_route.tcl``) from the database that the repair session
writes with its global route (``eco_groute.odb``). It destroys the wires
of every signal and clock net and routes the whole top again from that
global route, for up to fifteen passes. With routed nets kept in the
database, the router's first three passes route only the nets without
wires and keep the others as obstacles, and only from the fourth pass on
does it rip up the wires of any net near a violation. Stopped after three
such passes, the ECO route of run ``top-route-25`` left 1,285 violations
between new and kept wires (228 shorts and 43 open nets at sign-off);
allowed ten, that of run ``top-route-19`` stopped at the end of the fourth
with DRT-0206 (the wires of a net no longer reached one of its pins) and
wrote nothing; and a new router session on the routed ECO database, run
to rip up the wires near the violations, found every net routed in its
first two passes (48 minutes) and stopped with DRT-1231 on a scan
flip-flop's pin in its third. The full route of run ``top-route-26``
took 84 minutes at twelve threads and ended with no violation.
When the router stops with DRT-1231 (a pin without an access point, seen
in run ``top-route-18`` on a scan flip-flop's ``SE`` pin although pin
access had found a point for every pin), the route session lists the
signal nets of each pin that the router names, exits with status 3, and
is started again with the wires of those nets destroyed, at most four
times (``flow/top/top.mk``).

The last repair (``flow/top/eco_vt.tcl``, stage ``top-eco-vt``) changes
only the threshold flavour of cells, on the routed ECO database. A cell's
LVT, RVT and SLVT versions have one size and the same pin shapes, so no
wire changes. The stage extracts the routed database, lets the resizer's
threshold move alone (no sizing, buffering or pin swapping) work on every
endpoint below 5 ps of setup slack at the slow corner, and undoes any change to a
cell of another family (the move also took hold cells for buffers of the
same footprint, whose pins differ). It then takes each endpoint below
2 ps of hold at any corner and makes the cells of its worst hold path one
flavour slower, from the endpoint back, where the cell's output keeps
5 ps of setup; a swap that does not raise that endpoint's hold slack is
undone. The swaps are written to ``eco_vt_swaps.txt`` and made in a
second session (``flow/top/eco_vt_apply.tcl``) on the database as the
router wrote it, since extraction drops the router's patches from the
database in memory. That session compares every pair of masters for size
and pin shapes and stops on any difference. In run ``top-route-26`` the
stage changed 594 cells (588 to SLVT, 6 to RVT) and took setup from
-183.1 to -159.4 ps (total -13.26 to -3.81 ns) and hold from -12.8 to
-0.7 ps; the one hold endpoint left has both cells of its path at RVT.

A second ECO round (``flow/top/eco2.tcl``, stage ``top-eco2``) works on
the routed top after the threshold stage. The first round times the nets
that it changes on their placement estimate, and their routed wires come
out longer: in run ``top-route-26`` it read -45.0 ps and the routed top
-183.1 ps. Most of the routed misses were then on few paths (148 of 157
endpoints after the threshold stage started at ``u_test_ctrl``'s
``forced_reset``, whose code mask gates the four fetch units' responses),
so a second repair on the extracted routes changes far fewer nets. The
round extracts the routed database and reads it at the three corners, and
its constraints keep the scan outputs timed (``flow/top/eco_constraints.tcl``):
``flow.sdc`` cuts setup to them, since they only matter while shifting,
but sign-off's func and mbist modes give them half a period of output
delay, and in run ``top-route-26`` six of them failed there (-95.6 ps)
while no stage saw the paths. The round then

- removes the supply shapes that the grid leaves in the 80 nm gaps
  between abutting tiles: M6 pieces 34 nm wide with their via arrays from
  the M7 straps (19 of each, all on VDD), which join nothing below M6 and
  break the M6 width rule (the drc markers of run ``top-route-26``);
- moves the clock pin of each register that launches a path below 25 ps
  of setup slack to the output net of a buffer higher in its own branch
  of the tree, the lowest that gains what its paths need, where its own
  inputs keep 80 ps of setup slack and it is on no port path (sign-off
  holds port registers within 5% of the period of the mean arrival, and
  run ``top-route-26`` used 49.0 of those 55.6 ps); ``forced_reset`` is
  such a port register, since its code mask reaches each tile's
  ``scan_out[0]`` through the tile, and stays;
- repairs slew and capacitance, long wires, setup (every failing
  endpoint, at most 1,000 iterations, 25 ps of margin) and hold as the
  first round does, times the nets that it changes on their placement
  estimate joined to the extracted parasitics of the rest (a net is
  changed when it is new or its pins differ), legalizes only new and
  resized cells, fills, and ends with a full global route.

Its route session (``flow/top/eco2_route.tcl``) is the first round's,
and the threshold stage then runs again on its result
(``flow/top/eco_vt2.tcl`` and ``eco_vt2_apply.tcl``, stage
``top-eco-vt2``), with the scan outputs timed. The final stage takes that
database.

The final stage is the tile's, with the tile's GDS merged in. The kit's
SRAMs have no layout, so their cells stay empty (``GDS_ALLOW_EMPTY``) and
sign-off reads them as black boxes.

Constraints
-----------

Times are in ps and capacitances in fF. Every mode has its own file.

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - ``core_clk`` period
     - case analysis
   * - func
     - ``sdc/dispatch_tile_func.sdc``
     - 1111
     - ``test_mode`` 0, ``scan_en`` 0, ``code_mask`` 0
   * - shift
     - ``sdc/dispatch_tile_shift.sdc``
     - 10000
     - ``test_mode`` 1, ``scan_en`` 1
   * - mbist
     - ``sdc/dispatch_tile_mbist.sdc``
     - 1111
     - ``test_mode`` 0, ``scan_en`` 0

The clock ``core_clk`` is defined on the port ``clk`` with an uncertainty
of 33 ps for setup and 10 ps for hold, and every mode derates cells and
nets by 5% early and late.

Every input and output is registered next to its pin, in both directions,
so the tile needs little of the period at its ports. Each port is given
half the period outside the tile (555.5 ps in func and mbist), counted from
the mean clock arrival at the tile's registers, with a minimum of 0. The
other half leaves the tile room for a boundary register anywhere in its
110 um height, and leaves the top its wire along the spine from its own
register. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 10 fF.

The top's modes are in ``sdc/dispatch_top_func.sdc``, ``_shift.sdc`` and
``_mbist.sdc`` (mbist reads func). Its exceptions within ``core_clk``, each
with its reason in the file:

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - setup of 2 cycles through ``u_tile_*/code_mask``
     - func, mbist
     - with ``test_mode`` at 0, ``code_mask`` changes only where a core
       reset is asserted in that cycle or, as the tile sees it, in the
       next. ``scripts/prove_code_mask.sh`` proves this on the RTL of
       ``test_ctrl`` (``make check-code-mask``). The tiles' views give the
       pin up to 1.3 ns through the lanes' code gating.

The flow reads ``flow/top/flow.sdc`` after the mode's file. Because the flow
leaves ``scan_en`` and ``test_mode`` free for hold repair on the shift
paths, it cuts setup through the tiles' ``scan_en`` pins (``scan_en`` ANDed
with the test controller's hold-off, with a 1.15 ns setup arc in the tiles'
views that only the shift mode's 10 ns period has to meet) and from and to
the scan ports, and through ``scan_en_internal``, the scan enable of the
top's own flip-flops and clock gates (``scan_en`` ANDed with the same
hold-off), whose tree to every ``SE`` pin was the flow's worst setup at
global route in run ``top-route-10`` (-229.2 ps). Sign-off holds ``scan_en``
by case analysis in every mode that it times at the functional period, so
none of these has a path there. The core reset pin enters tck only
through a reset synchronizer, and its bound is one tck period instead of
the ``core_clk`` period that bounds the other crossings.

Checks
------

Global placement fails, and with it ``tile-ci``, when any of these holds:

- an object query of the constraints matches nothing (the queries raise an
  error while the SDC is read);
- ``check_setup`` reports an unconstrained endpoint, an unclocked register,
  a missing port delay, a loop or a clock problem;
- an instance is unplaced or lies outside the die, or a macro is off the
  manufacturing grid or overlaps another;
- a supply pin of an instance has no net, or ``check_power_grid`` finds a
  supply net unconnected (after global placement the grid alone is traced,
  because no cell sits on a row yet).

The placement stage runs the same checks with every cell traced to the
grid, and ``check_placement``.

Flow library
------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``kit.tcl``
     - ASAP7 paths, Liberty by corner and flavour, cells not used, scan
       cell pairs
   * - ``synth.tcl``
     - the synthesis stage, driven by ``FLOW_SETUP``, ``DESIGN_TOP``,
       ``SYNTH_FILES``, ``SYNTH_PARAMS`` and ``BUILD_DIR``
   * - ``clock_gate.v``
     - cell version of ``clock_gate`` for synthesis
   * - ``stage.tcl``
     - common start of the OpenROAD stages, sourced by every stage script
   * - ``scan.tcl``
     - scan swap and stitching
   * - ``report.tcl``
     - stage reports and checks
   * - ``global_place.tcl``, ``place.tcl``, ``ir.tcl``, ``cts.tcl``,
       ``route.tcl``, ``final.tcl``, ``views.tcl``
     - the stages of the same names
   * - ``tree.tcl``
     - constraints and reports once the clock tree is built

.. list-table::
   :header-rows: 1

   * - procedure
     - arguments
     - action
   * - ``read_kit_lefs``
     -
     - reads the technology, cell and ``macro_lefs`` LEFs
   * - ``read_corners``
     - corners
     - defines the corners and reads the cell and ``macro_libs`` Liberty
       of each
   * - ``read_constraints``
     - files
     - reads SDC files, with every object query failing on no match
   * - ``open_stage``
     - database
     - reads the database, the slow and fast corners, layer RC, the
       level's ``clock.tcl``, routing layers and constraints, and frees
       ``flow_free_ports``
   * - ``scan_swap``
     - enable port
     - replaces every plain flip-flop by its scan twin, ``SE`` on the port;
       returns the count
   * - ``scan_flops``
     -
     - every instance with an ``SI`` pin
   * - ``scan_order``
     - flip-flops, strip width
     - orders flip-flops in strips from west to east, alternately upward
       and downward
   * - ``scan_connect``
     - input port, output port, flip-flops, mask port (optional)
     - wires one chain in the given order and removes the tie that held
       the output port
   * - ``scan_stitch``
     - chains, strip width
     - sorts flip-flops into chains by register name patterns and wires
       each; returns the lengths
   * - ``placed_cells``, ``vt_mix``
     -
     - cells other than taps, fill and macros, and their count by flavour
   * - ``report_floorplan``, ``report_stage``
     - name
     - write ``reports/NAME.rpt`` and, for a stage, its worst paths
   * - ``check_stage``
     - name, legal (default 1)
     - runs the checks above and fails on any
   * - ``read_tree_constraints``
     -
     - reads the constraints again with ``::clock_tree_built`` at 1 and
       frees ``flow_free_ports`` as ``open_stage`` does
   * - ``report_tree``
     - name, clock
     - writes ``reports/NAME.clock.rpt``: latency, skew and distance from
       the mean arrival at each corner, and the worst clock pin slew

A level's ``setup.tcl`` sets the variables that the library reads:
``design_name``, ``clock_period``, ``block_dir``, ``macro_lefs``,
``macro_libs``, ``synth_abc_script``, ``synth_flavours``, ``sdc_files``,
``flow_free_ports``, ``scan_enable_port``, ``scan_chains``,
``scan_strip_width``, ``routing_layers_signal``, ``routing_layers_clock``,
``place_density``, ``hold_margin`` and ``ir_activity``.
A level's ``clock.tcl`` sets the clock wire estimate and the tree
settings ``cts_root_buffer``, ``cts_buffers``, ``cts_cluster_size`` and
``cts_cluster_diameter``. It is sourced inside ``open_stage``, so the
settings are declared global there.

Results
-------

Figures of the placed tile at ``LANES`` = 4, with ideal clocks, scan flip-flops,
clock gates, 5% derates and the uncertainty in. Wires are estimated from
placement, so slack will move with the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (with buffers)
     - 50,830
   * - cells after synthesis buffers are removed
     - 45,591
   * - placed cells (no taps)
     - 51,557, of which 1,092 port buffers and 1,776 hold buffers
   * - flip-flops
     - 5,491 (chain 0: 2,787, chain 1: 2,704)
   * - outline
     - 100 x 115.56 um
   * - utilization (cells and taps over the core)
     - 57.9%
   * - setup WNS and TNS, slow corner
     - +7.5 ps, 0 ps
   * - hold WNS, fast corner
     - +13.9 ps
   * - threshold flavours
     - LVT 36.3%, RVT 63.7%, SLVT 0%
   * - power at a toggle rate of 0.3, typical corner (estimate)
     - 25.2 mW
   * - static drop inside the core, VDD and VSS (estimate)
     - 2.6 mV, 2.4 mV

Cells after synthesis at other lane counts are 38,465 (``LANES`` = 3) and
62,177 (``LANES`` = 5).

The paths nearest to failing are of two kinds. In the issue cycle the lane
select, decoded in each lane from ``issue_lane_q``, steers the word select
of the arriving row, the operand select from ``issue_payload_q`` and the
immediate select into ``execute_b_stored`` and ``mem_request_wdata`` (20
cells, 5 of them buffers for the fanout of ``issue``). The branch compare
in execute (``execute_operation`` and the 64-bit operands) decides
``branch_taken`` and so ``decode_transfer``, which gates the increment of
``count`` and the update of ``pc`` in the same cycle (25 cells).
