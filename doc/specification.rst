Specification
=============

The active-message dispatch unit (AMDU) takes 256-bit messages from the NIC,
looks up a handler for each, takes a lock on the message's target address
where the handler asks for one, and runs the handler on one of 32 lanes.
Lanes compute on 64-bit registers, reach NIC memory through one 128-bit port
and send 256-bit replies. The block also carries the NIC's 512-bit
host-to-packet-buffer bus across its width. It is built in ASAP7 for 900 MHz
at the SS corner (0.63 V, 100 C), with about 218,000 placed cells and eleven
SRAMs. Ports and registers are specified in *Interface*; this document gives
the design behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed
     - own cells
   * - tile
     - ``dispatch_tile``
     - eight times, as one hardened block
     - about 25,000 at four lanes
   * - top
     - ``dispatch_top``
     - once
     - about 18,000, with eleven SRAMs

The constant ``LANES`` of the package ``amdu_pkg`` (4 planned, 3 to 5
accepted) sets the lanes per tile. Both levels read it from the package, so
the tile is instantiated without a parameter and the hardened tile and the
top always agree. It is chosen, among the values that meet the throughput, nearest
218,000 placed cells in all. The tile is identical in all eight places and
knows nothing of its position: the top addresses each tile by its own valid
signals and adds the tile number to memory tags.

A global lane number is ``{tile[2:0], lane[2:0]}``, six bits, with ``lane``
below ``LANES``.

Dispatch pipeline
-----------------

Cycle numbers count from the cycle in which the message's beat is taken.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - beat taken into the input register; lock address hashed
   * - 1
     - queue SRAM write; scoreboard entry written; dispatch starts: handler
       table read issued
   * - 2
     - handler entry registered; free lane reserved; lock bank read issued
       for a locking handler; same-address search of the wait list
   * - 3
     - compare-and-forward and grant (one cycle)
   * - 4
     - grant write issued with the reserved lane as owner; queue read and
       first microcode row read issued
   * - 5
     - payload and microcode row registered onto the issue and fetch buses
   * - 6
     - tile boundary registers
   * - 7
     - lane registers and instruction buffer loaded, decode
   * - 8
     - first instruction executes

Header to first instruction is therefore 8 cycles, against a limit of 9.

Dispatch cadence. A dispatch starts at most every second cycle. This keeps
the single-port queue SRAM to one write and one read per message and the lock
bank to one read and one grant write per locking message, and it leaves
exactly one grant in flight at each compare. The highest message rate is one
every two cycles, against the required one every 2.5.

Dispatch choice. In each cycle where a dispatch may start and a lane is
free, the dispatcher starts the oldest scoreboard entry that is either new
(never dispatched) or flagged for a retry. A new message whose beat is in
the input register may start in the cycle of its scoreboard write when no
older entry is a candidate.

A lane returned by a losing compare, or freed by a release, can be reserved
from the next cycle. Pending releases may be handled in any order.

Lane choice. The reserved lane is the lowest free lane in the first tile, in
round-robin order from the tile after the last one issued to, that has a free
lane. Spreading messages over tiles spreads the row fetches over the four
microcode copies.

Lock table
----------

The lock address ``a[33:0]`` is hashed one to one:

- ``tag = a[33:10]``
- ``index = a[9:2] ^ a[17:10] ^ a[25:18]``
- ``bank = a[1:0] ^ a[11:10] ^ a[27:26]``

Each of the four banks is a 256 x 64 SRAM. An entry holds two ways of 32
bits, way 0 in bits 31:0.

.. list-table::
   :header-rows: 1

   * - bits of a way
     - field
   * - 23:0
     - tag
   * - 24
     - zero
   * - 30:25
     - owner, a global lane number
   * - 31
     - valid

Each lane has a held-lock register ``{valid, bank, index, way}`` in the
dispatcher. A way is held only while it is valid and its owner's held-lock
register names exactly this bank, index and way. A release clears the
lane's register and writes no SRAM, so releasing one way can never disturb
the other.

Compare-and-forward (cycle 3). The entry is the registered bank read, with
the whole entry replaced by the last grant written to this bank when that
grant was to the same index (the in-flight update, kept in the bank
wrapper). Two 24-bit tag compares find whether the address is held; the
held-lock registers give each way's held state. The message is granted when
all of these hold:

- the address is not held in either way;
- a way is free: the first way that is not held is taken;
- no entry of the wait list ahead of it has the same address (for a new
  message every wait-list entry counts);
- a lane is reserved.

The held-lock register of the granted lane is written at the end of cycle
3. The compare reads the held-lock registers as registered, so a release
handled in cycle 3 is not seen by that compare. A grant writes the whole
entry, with the granted way set to ``{valid, owner, tag}`` and the other way
as read. The bank wrapper gives reads priority; a grant write that meets a
read (back-to-back dispatch) is held one cycle in the wrapper, and the
compare of the message whose read it met uses that grant's entry in place of
the registered read.

Wait list. The scoreboard keeps its entries in arrival order. An entry that
loses its compare becomes a waiter and keeps its place; it leaves the
scoreboard only when it is issued. A release of a held lock flags every
waiter on the released bank and index for a retry, including the message
whose compare (cycle 3) is on that entry in the release cycle, new or
retried, which becomes a flagged waiter if it loses. A waiter's flag is
cleared when its retry starts and set again only by a release in its cycle
3; releases in its cycles 1 and 2 are seen by its compare through the
held-lock registers. The same-address search counts every waiting or flagged
entry with the same bank, index and tag that is older than the message. It
uses no release flag or entry mark. A message that loses in cycle 3 is
waiting from the next cycle. Because waiters keep their places and every later message to
the same address waits behind them, messages to one address are granted in
arrival order; messages to other addresses may pass a waiter, and no release
is ever lost.

Releases. A lane's end is reported to the top by its tile. The top keeps a
pending bit for each lane and handles one release a cycle: the lane's
held-lock register is cleared, the waiters on its entry are flagged and the
lane is free for a new reservation. ``END`` is reported only after the lane's
memory request has its response.

Lock-table clear. After a core reset and after every BIST run the four banks
are written with zeros, one index a cycle, 256 cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingress
     - ``ingress``
     - message input register with skid entry, lock-address hash,
       ``tlast`` check
   * - queue
     - ``msg_queue``
     - 64-entry queue SRAM, free list, port arbitration (reads first)
   * - scoreboard
     - ``scoreboard``
     - 64 entries in arrival order: queue slot, handler, lock key, state
       (new, waiting, flagged, in flight)
   * - dispatcher
     - ``dispatcher``
     - dispatch choice, handler-table read, lane reservation, lock pipeline,
       held-lock registers, releases, issue
   * - lock bank
     - ``lock_bank``
     - lock-table SRAM wrapper with the in-flight update and the held write
   * - fetch
     - ``fetch_unit``
     - one microcode copy for two tiles: request table, arbitration with
       the dispatcher's first-row read first, table loads by
       read-modify-write, fetch register
   * - memory arbiter
     - ``mem_chain_stage``, ``mem_port``
     - one register stage a column, round-robin by tile, tag insertion;
       port registers, drain window; responses back by tag. Each beat
       carries a flag that is set when its tile number is above that of the
       beat before it, and an upstream beat with the flag keeps the turn,
       so every tile behind a stage gets one beat a round.
   * - egress
     - ``reply_chain_stage``, ``egress``
     - one register stage a column; 64-entry reply SRAM as a FIFO; output
       register. The stages take turns by tile in the same way as the
       memory arbiter.
   * - control registers
     - ``ctl_axil``, ``core_regs``
     - AXI4-Lite slave on ``ctl_clk``; registers, counters and table access
       on ``core_clk``
   * - neighbor pipeline
     - ``nbr_stage``
     - one 513-bit register stage, placed twice
   * - test
     - ``bist_engine``, ``ijtag_network``, ``test_ctrl``
     - eleven March C- engines, the IEEE 1687 network with its SIB,
       locking SIB, key and trap, quiesce and clear, code masking, resets
   * - tile
     - ``dispatch_tile``, ``lane``, ``lane_alu``, ``tile_fetch_arb``,
       ``tile_mem_arb``, ``tile_reply_arb``
     - lanes and the tile interface

SRAMs are placed only inside ``sram_64x256``, ``sram_256x32`` and
``sram_256x64``, which hold the macro, the multiplexer for the BIST port and,
for code memories, the read block of test mode. Clock gates are placed only
inside ``clock_gate`` and synchronizers only inside ``sync_ff``.

Control transfer between ``ctl_clk`` and ``core_clk``. The two clocks are
synchronous, so no synchronizer is used. An access is passed by a
four-phase handshake: the AXI4-Lite slave raises ``op_req`` with the access
held steady, the core performs it once when it sees ``op_req`` high and its
own ``op_ack`` low, and raises ``op_ack`` with the read data; the slave
answers the master and drops ``op_req``; the core then drops ``op_ack``.

Tile interface
--------------

The tile's pins face the spine. All signals are on ``clk`` (``core_clk``)
and registered inside the tile next to its pins, in both directions.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - ``core_clk``
   * - ``rst_n``
     - 1
     - in
     - core reset from the top's reset pipeline
   * - ``exec_limit``
     - 16
     - in
     - ``EXEC_LIMIT``
   * - ``issue_valid``
     - 1
     - in
     - issue to this tile
   * - ``issue_lane``
     - 3
     - in
     - lane within the tile
   * - ``issue_start``
     - 9
     - in
     - handler start
   * - ``issue_length``
     - 10
     - in
     - handler length
   * - ``issue_payload``
     - 256
     - in
     - message, loaded into ``r0`` to ``r3``
   * - ``fetch_req_valid``
     - 1
     - out
     - row request, at most one outstanding a lane
   * - ``fetch_req_lane``
     - 3
     - out
     - requesting lane
   * - ``fetch_req_row``
     - 6
     - out
     - row, ``pc[8:3]``
   * - ``fetch_rsp_valid``
     - 1
     - in
     - row for this tile
   * - ``fetch_rsp_lane``
     - 3
     - in
     - lane
   * - ``fetch_rsp_row``
     - 6
     - in
     - row number
   * - ``fetch_rsp_data``
     - 256
     - in
     - eight instructions, the lowest address in bits 31:0
   * - ``mem_req_valid``, ``mem_req_taken``
     - 1
     - out, in
     - memory request, and the one-cycle pulse of the column's stage that
       has captured it
   * - ``mem_req_write``
     - 1
     - out
     - store
   * - ``mem_req_lane``
     - 3
     - out
     - lane
   * - ``mem_req_addr``
     - 48
     - out
     - byte address, bits 2:0 zero
   * - ``mem_req_wdata``
     - 64
     - out
     - store data
   * - ``mem_rsp_valid``
     - 1
     - in
     - response for this tile
   * - ``mem_rsp_lane``
     - 3
     - in
     - lane
   * - ``mem_rsp_data``
     - 128
     - in
     - response data
   * - ``reply_valid``, ``reply_taken``
     - 1
     - out, in
     - reply, and the one-cycle pulse of the column's stage that has
       captured it
   * - ``reply_data``
     - 256
     - out
     - reply
   * - ``done``
     - ``LANES``
     - out
     - one-cycle pulse when a lane's handler ends
   * - ``done_error``
     - ``LANES``
     - out
     - with ``done``: the handler ended with an error
   * - ``test_mode``, ``scan_en``, ``code_mask``
     - 1
     - in
     - scan controls; ``code_mask`` forces code-holding flip-flops' outputs
       to 0
   * - ``scan_in``
     - 2
     - in
     - chain inputs: chain 0 holds the instruction buffers
   * - ``scan_out``
     - 2
     - out
     - chain outputs

Memory requests and replies leave the tile by valid and taken, so that the
spine keeps no room for beats in flight. The tile's output register holds
its beat unchanged until the tile's input register on the taken pin reads 1.
In that cycle the output register loads the next granted beat or clears its
valid. A lane is granted only into an output register that is empty or is
being emptied in that cycle, so no beat is lost and none is sent twice.

The stage of the tile's column requests for a tile from a registered copy
of the tile's valid, because the valid leaves the tile late in the cycle and
the ready that a request steers passes through every stage upstream in the
same cycle. The beat itself is read from the pins, where it stands unchanged
whenever the copy reads 1. The stage captures the beat into its own register
in a cycle in which it grants that tile, and drives taken from a flip-flop
for exactly one cycle after the capture. It ignores the copy in the three
cycles after a capture: the pins show the captured beat until the registered
taken has reached the output register, and the copy shows it one cycle
longer.

.. list-table::
   :header-rows: 1

   * - cycle
     - tile pins
     - stage
   * - t
     - beat B valid
     - grants the tile and captures B
   * - t + 1
     - B
     - taken is 1; the copy of the valid is ignored
   * - t + 2
     - B; the tile's taken register is 1
     - the copy is ignored
   * - t + 3
     - the next beat, or valid at 0
     - the copy still shows B and is ignored
   * - t + 4
     - the next beat, or valid at 0
     - the copy shows the pins of t + 3; may grant the tile again

A beat that appears at the pins in cycle c can be granted from cycle c + 1.
A tile therefore sends at most one beat every four cycles on each of the two
ports. At the required rate a tile receives a message about every 20 cycles
(2.5 cycles times eight tiles), so the limit binds only for handlers with
more than five memory accesses, while the shared memory port, one request a
cycle, already holds the whole block to 2.5 accesses a message. It does
bind a single tile whose four lanes run back-to-back loads: with a response
one cycle after its request, a lane of column c could repeat a load every
13 cycles (request at N + 8 - c, response at N + 9 - c, next load at most
4 + c later), and the port's four cycles a beat stretch that to 16.
No beat is taken or sent
while the tile or the stage is in reset, and after the tile's reset both
valids are 0.

Spine chains. Each chain stage has one register (valid, tile flag and data)
and takes a beat from the stage upstream or from one of its two tiles when
that register is empty or is being emptied in the same cycle. Its ready to
the stage upstream is therefore the grant to that input. It follows the
ready from downstream without a register, since a stage can take a beat when
its valid is 0 or its downstream ready is 1, and so passes through all four
stages in one cycle. At
the end of each chain the ready comes from a register. ``mem_port`` holds a
spare entry beside its port register, so that it takes a beat every cycle
under a registered ready. ``egress`` writes every beat that arrives under
its ready into the reply SRAM in that cycle, and drops the ready for one
cycle when a waiting read has the turn at the SRAM's single port. A reply
stage counts a beat that it is capturing as not empty, because a BIST start
on the reply SRAM must find the whole reply path empty one cycle ahead of
the reply queue's registered ready.

Lanes
-----

A lane has a two-stage pipeline, decode and execute, with the execute
result forwarded to decode, so that dependent instructions issue back to
back. ``JMP`` is resolved in decode and costs no cycle; a taken conditional
branch is resolved in execute and costs one. The row buffer holds one row
with its number; an instruction outside it starts a row fetch and the lane
waits for the row.

Each lane's registers are behind one clock gate, enabled while the lane is
busy, while it is being issued to, and while the lane's reset is asserted,
so that a synchronous reset always reaches every flip-flop behind the gate.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 72 ``core_clk`` cycles, and three rising edges of ``tck``
     - every ``core_clk`` register but the neighbor stages: queue,
       scoreboard, held locks, lanes, chains, counters and ``CONTROL``;
       then starts the drain window and lock-table clear; clears the trap
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles
     - the AXI4-Lite slave
   * - ``tck_rst_n``
     - 2 ``tck`` cycles
     - the IEEE 1687 network but the trap; stops every BIST run

The core reset passes a two-stage pipeline at the top and one register at
each tile boundary, and a lane's clock gate needs one further cycle to
open, so registers see the reset four cycles after the pin and need it for
at least two. The 72-cycle minimum comes from the trap, whose clear passes a
two-stage synchronizer on ``tck`` (three ``tck`` periods, 60 ns, are 54
cycles at 900 MHz; 72 cycles give margin for ``tck`` phase).

After ``core_rst_n`` rises, ``mem_req_valid`` stays 0 for 256 cycles while
responses are taken and discarded, and the lock tables are cleared in the
first 256 of them; ``msg_in_tready`` may rise after both.

Observable latencies
--------------------

These figures hold with every path empty and every ready at 1, and the
testbench relies on them.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - beat taken (cycle 0)
     - first instruction executes
     - 8
   * - ``LD`` or ``ST`` executes in cycle N on a lane of column c (tiles
       2c and 2c+1)
     - ``mem_req_valid`` at the pins
     - N + 5 + (3 - c)
   * - ``mem_rsp_valid`` taken in cycle M
     - the lane can execute the instruction after ``LD``
     - at most M + 4 + c

The memory request path is one register in the lane, the tile's output
register, the stage's registered copy of the tile's valid, one stage a
column from the tile's column eastward to column 3, and the port
register. The throughput figure is measured at the message
input, so these latencies do not enter it, and ``first_issue_cycles`` is
found from the first ``mem_req_valid`` of a handler that begins with ``LD``
less the second row above.

Throughput
----------

A 32-instruction handler that starts at an unaligned address spans five
rows. Its lane is busy for about 60 cycles: 8 cycles from dispatch to the
first instruction, 32 instructions, four row refills of about five cycles,
``END`` and the done report. Thirty-two lanes then give one message every
1.9 cycles, and the dispatch cadence limits the block to one every 2.0
cycles, against the required 2.5. Three lanes a tile (24 lanes) would need a
handler of at most 60 cycles in all, which leaves no margin, so ``LANES`` is
4 or 5. The queue and reply SRAMs take one write and one read a message, 0.8
accesses a cycle at the required rate.

Memories
--------

All eleven are ASAP7 fakeram macros with a typical view only. Timing derates
them by 10%.

.. list-table::
   :header-rows: 1

   * - memory
     - count
     - macro
     - size (um)
     - accesses a message
   * - message queue
     - 1
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - one write, one read
   * - reply queue
     - 1
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - one write, one read
   * - microcode copy
     - 4
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - four or five reads for 32 instructions
   * - handler table
     - 1
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - one read
   * - lock-table bank
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - one read and one grant write for a locking message

The four microcode copies hold the same 512 instructions; a load writes all
four, word by word, by read-modify-write, because the macro has no write
mask. The kit ships no simulation model for ``fakeram7_64x256``, so the
project has its own models of the three macros, with ordinary write
semantics.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``core_clk`` 1.111 ns, ``ctl_clk`` 2.222 ns, ``tck`` 20 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``core_clk`` and ``ctl_clk`` 10 ns, ``tck`` 20 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``mbist``
     - as ``func``; the BIST engines own the SRAMs
     - ``test_mode`` 0, ``scan_en`` 0

Memory BIST
-----------

Each SRAM wrapper holds a March C- engine on ``core_clk``: up (w0); up (r0,
w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0), with all-zero and
all-one words. It keeps a sticky fail flag and the first failing address,
and in continuous mode repeats the march while its run bit stays 1. A pass
leaves the memory all zero.

Engines are numbered as follows: 0 message queue, 1 handler table, 2 to 5
lock banks 0 to 3, 6 to 9 microcode copies 0 to 3, 10 reply queue.

A run bit set through the IEEE 1687 network reaches ``core_clk`` through a
two-flop synchronizer. The first one starts the quiesce: message intake
stops, queued messages (waiters included) are still issued, and once the
queue and reply queue are empty and no lock is held, the engines are given
their SRAMs. Lanes may keep running from their buffers; a row fetch waits
while its microcode copy is under test, and a reply waits while the reply
queue is. When every run bit is 0 again and no engine is busy, the lock
tables, scoreboard and queues are cleared, and intake resumes. A run on the
handler table or a microcode copy clears ``CONTROL.tables_valid`` and sets
``STATUS.reload_needed``; intake and row fetches then wait for the host.

IEEE 1687 network and the locking SIB
-------------------------------------

The network (see *Interface*, section IEEE 1687 client port) is built from
``tck`` flip-flops that are not on scan chains. Its SIB opens the segment
that holds the 64-bit key register and the BIST registers of the queues and
lock banks. The locking SIB opens the segment of the handler table and
microcode engines only with the key and while the trap has not sprung, so
tenant code cannot be read through BIST without the key. The key is the
``lock_key`` port, held steady by the chip. The trap flip-flop is cleared
only by ``core_rst_n`` through a synchronizer on ``tck``. Manufacturing test
opens the locking SIB with the key before scan.

Scan
----

Scan covers every ``core_clk`` and ``ctl_clk`` flip-flop, the neighbor stages
included. ``tck`` flip-flops, the trap and the test control state are not
scanned. The top has 16 chains of about equal length, each one tile chain
followed by a share of the top's flip-flops, with a lockup latch where a
chain changes clock. Each tile has two chains: chain 0 holds the instruction
buffers and decoded instructions of its lanes and the register files of
lanes 0 and 1, chain 1 the rest.

While ``test_mode`` is 1 and the locking SIB is shut (``code_mask``):

- the handler table and microcode wrappers are not read;
- code-holding flip-flops have their outputs forced to 0, and the top
  chains that carry tile chain 0 have their ``scan_out`` forced to 0;
- every change of ``test_mode`` resets every scanned flip-flop for 16
  cycles, and ``scan_en`` is ignored meanwhile, so that neither a shifted-in
  state nor code fetched in a functional interval can be unloaded.

Clock tree
----------

``core_clk`` enters at the middle of the south edge, crosses the south tile
on M7 to a root at the centre of the spine and runs along the spine as a
balanced trunk with taps at x = 50, 150, 250 and 350 um. Each tap feeds two
tile clock pins (at the middle of each tile's spine edge), its microcode copy
and the spine registers of its column. Top sinks are balanced to the tile's
insertion delay from its Liberty view, and SRAM clock pins join the register
tree after the trunk is built. ``ctl_clk`` and ``tck`` have small trees of
their own in the south band.

Power grid and IR drop
----------------------

The supply enters only through M9 bumps on a 50 um pitch, VDD and VSS
alternating. Static drop must stay under 3% a rail at 1.25 times the power
virus's power. Drop scales with current, so the limit at the simulated
power is 3% / 1.25 = 2.4%. It is shared between the levels because their
drops add: 0.5% in the tile, measured from its M6 strap pins, and 1.9% in the
top, from the bumps to the tile pins and the top's cells. A project script
adds the top's drop at each tile's pins to that tile's own map and holds the
flat figure to 2.4%.

The tile grid is M1 followpins with M5 and M6 straps, its M6 straps being its
supply pins. The top adds M7, M8 and M9 straps over everything, vias down to
the tiles' M6 straps, and M5 straps over the SRAMs to their M4 pins. SRAM
power is an estimate (4 mW for each 64 x 256 macro, 2.5 mW for each 256 x 64
or 256 x 32, every cycle), and every figure that rests on it is marked as an
estimate.

Power virus
-----------

The testbench run ``test=virus`` loads lock-free handlers that loop inside
one buffered row, issuing adds and shifts on alternating operands every
cycle, starts all 32 lanes, starts every BIST engine in continuous mode
after the quiesce, and toggles all 512 neighbor bits every cycle. The power
window is the interval in which all of that runs; the run prints its bounds
as ``FIGURE virus_window_start_ns`` and ``FIGURE virus_window_end_ns``.

Floorplan
---------

The floorplan, with its derived sizes, is in *Floorplan*.

RTL freeze
----------

The RTL was frozen at commit ``6c8b84f``. Commit ``0988a2e`` changed it to
mend four defects, each shown by a testbench case that failed before the
change: the lane count, now one package constant for both levels, an
AXI4-Lite access waiting at a core reset, a lowered ``EXEC_LIMIT``, and the
BIST status crossing. Commit ``6158294`` changed the microcode word loads
of ``fetch_unit`` and the microcode write of ``core_regs``, so that a write
is never answered OKAY without being in all four copies when ``test_mode``
changes during it or is 1, shown by the microcode cases of
``test=scan_guard``, which failed before the change. Commit ``17a28eb``
changed the microcode word loads of ``fetch_unit``, the code block of
``test_ctrl`` and the microcode copy's wrapper, so that a microcode write
that the locking SIB's shutting meets in test mode is either refused or
done in all four copies and answered in its usual time, shown by
``test=lsib_write``, which failed before the change. On that RTL the top
testbench reaches 97.6% of lines and 97.1% of branches (landing checks on
commit ``d609814``), and CI holds both to 90% on every landing. A later
change to the RTL needs a reason from a run report, a review finding or a
failing test, which its commit message gives.
