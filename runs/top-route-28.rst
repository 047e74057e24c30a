top-route-28: the top on the RTL of commit 17a28eb, from an empty build folder
==============================================================================

The top on the RTL of commit ``17a28eb`` (the microcode word loads of
``fetch_unit``, the code block of ``test_ctrl`` and the microcode copy's
wrapper), with the flow scripts of run ``top-route-27`` and the tile views
of run ``tile-route-7``. The build folder was empty, so ``make top-final
THREADS=12`` ran every stage from synthesis, at twelve threads from the
floorplan on. This record holds the stages that ended in this session;
the run did not reach its ECO rounds' routes, its final stage or sign-off
here, so it is not the top's finished layout (that is still run
``top-route-27``, on the RTL of commit ``6158294``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - cells
     - ``top-route-27`` (RTL of commit ``6158294``)
   * - synthesis
     -
     -
     - 49,709
     - 49,971
   * - floorplan (utilization 60.3%)
     -
     -
     - 49,756
     - 50,018
   * - global placement
     - -437.6
     - -37.2
     - 62,825
     - -451.9, -32.9
   * - placement
     - +1.6
     - +14.1
     - 72,938
     - +12.1, +14.1
   * - clock tree
     - -5.0 (total -5.0)
     - +14.1
     - 79,112
     - -5.4, +10.1
   * - route stage, global route without repair
     - -218.3 (total -10,175.0)
     - -43.6
     - 79,136
     - -215.9, -32.6

``signoff run signoff/dispatch_top.toml --only size`` on this synthesis
passes: 49,689 cells by its count, against at most 54,000.

Synthesis to the clock tree took 39 minutes (08:52 to 09:31). After the
clock tree the skew was 102.5 ps at SS (latency 577.7 to 680.2 ps) and
69.6 ps at FF, against 83.1 ps at SS in run ``top-route-27``; the worst
clock pin slew is 83.1 ps at SS on ``u_reply_stage_3``'s
``down_data[164]``. The scan reorder of the clock tree stage cut the
chains' leaf-net changes from 9,396 to 1,582 and their wire from 87.4 to
42.9 mm.

The route stage (global route, clock repeaters, second global route;
09:31 to 10:05) left 315 overflowing gcells, against 404 in run
``top-route-27``. Of the 325 gcells in the congestion report
(``reports/groute.congestion.rpt``, 500 overflows), 312 lie at y 190 to
200 um, under the SRAM row, and 307 of those are vertical: 146 at x 40 to
120 um (the mouth of microcode copy 1's channel), 159 at x 280 to 360 um
(copy 2's) and 7 at x 200 to 280 um, the pattern of run ``top-route-27``.

Detailed route
--------------

Twelve threads, 1 h 22 min (10:06 to 11:28), up to 35.5 GB, seven passes:
44,936, 10,706, 9,114, 647, 102, 5 and 1 violations, against 217 left in
run ``top-route-27``; no antenna violation; 2,394.8 mm of wire and
1,156,881 vias. The one violation left is an M3 spacing between ``VSS``
and ``net30709`` at (216.9, 250.0) um. On the extracted routes (the ECO
stage's first report, ``reports/eco_routed.rpt``) setup read -194.5 ps at
SS (total -11,391.0 ps) and hold -47.8 ps at FF (-28.6 ps at SS), with
1,258 pins over the slew or capacitance limit (worst slew 786 ps at
``_53725_/A`` against 320 ps), against -227.4 ps, -38.5 ps and 1,137 in
run ``top-route-27``.

First ECO round
---------------

The repair session (11:28 to 11:46) buffered the 218 nets over the slew or
capacitance limit on the extracted routes and the long nets at 75.5 um,
repaired setup and hold, and added 1,161 hold cells; 2,800 cells are new
or resized and 5,193 nets are to be routed again. On its estimate (1,346
nets on their placement estimate, the rest extracted) setup read -20.7 ps
at SS (total -148.3 ps) and hold +9.0 ps at FF, with one pin over the
slew limit (``place31119/Y``, 322.4 ps against 320 ps) and 81,108 cells;
run ``top-route-27``'s read -5.4 ps and +8.6 ps. Its full route started
at 11:46; that route and the stages after it are not in this record.

Scan chains and output ports
----------------------------

The chain order of ``cts.odb`` was read with the flow's own ``scan_trace``
(``flow/top/scan_order.tcl``), following each flip-flop's outputs through
buffers and inverters to the output ports, with the code patterns of
``flow/top/setup.tcl``. The global placement stage puts each even chain's
code flip-flops first in its top share and the chain's other flip-flops
after them, and the clock tree stage's reorder mixes the two within a
run. Two even chains then hold flip-flops that drive output ports
downstream of code flip-flops: chain 14 (into tile 7's masked chain 0)
holds 175 code flip-flops (173 bits of ``u_fetch_3.rsp_data_q`` and 2 of
``u_fetch_2.rsp_data_q``, at positions 101 to 362 of 754) and, after the
first of them, 338 flip-flops of ``nbr_out_data`` and one of
``nbr_out_valid``; chain 8 holds the 32 flip-flops of
``u_ctl_axil.axil_rdata``, themselves code flip-flops that drive
``axil_rdata``, behind ``u_ctl_axil.write_data`` and ``op_wdata``. In a
shift, the bits that those code flip-flops captured pass through the
port flip-flops, whose outputs are not forced to 0, so they reach
``nbr_out_data`` and ``axil_rdata``. The scan-port text holds that code
flip-flops' chains have their ``scan_out`` and their outputs forced to 0;
it does not hold for the other flip-flops of those chains. The same flow
ran in run ``top-route-27``, whose R8 netlist run failed on a table word at
``nbr_out_data`` (``signoff/pending``, ``r8_netlist``). No change was made
for it in this run.

Netlist checks on the clock tree's netlist
------------------------------------------

The netlist of ``cts.odb`` (written by ``write_verilog``, with the chain
order of the clock tree stage, before the route stage's clock repeaters
and any ECO) with the tile's final netlist of run ``tile-route-7``, in a
folder of their own (``NETCHECK=build/netcheck28``), from 09:40 beside the
route stage and the detailed route:

- ``make check-scan-top``: ``SCAN SHIFT PASS``; 56,563 scan flip-flops,
  all on the 16 chains; 88 unscanned flip-flops in ``u_test_ctrl`` and
  755 in ``u_ijtag_network``, as listed; every chain as expected over
  3,640 shift cycles with the mask off and on; the planted fault found.
- ``make check-r9``: ``R9 NETLIST PASS``: the IEEE 1687 path is 3 bits
  after reset, 163 with the SIB open and after a wrong key, 3 with the key
  after the wrong key, after ``tck_rst_n``, a scan shift, ``ctl_rst_n``
  and the trap bit, and 83 with the key after ``core_rst_n``; no port in
  test mode holds a table or decoy word.
- ``make check-r8``: at the tile ``TILE MASK PASS`` (40 microcode words in
  the unload with the mask off, none with it on, ``scan_out[0]`` 0 in all
  2,787 shifts) and its planted fault found. The top's run had not ended at
  11:47 (its simulation started at 09:47). Its dump of the output ports in
  test mode (``r8_top/ports.txt``: 7,187 cycles, ``nbr_out_data`` known in
  7,102 of them) was searched with the run's own function
  (``find_words_in_ports`` of ``scripts/netlist_sim.py``, the same table
  and decoy words) before the run ended: no value holds a table word or a
  decoy word, where run ``top-route-27``'s global route netlist showed 3
  and 2. The run's unloads and its verdict are not in this record.

