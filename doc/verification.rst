Verification
============

The top-level testbench ``dispatch_tb`` (``tb/dispatch_tb.sv``) places
``dispatch_top`` once, as ``dut``, and works on its ports alone. It was
written from *Interface* and *Specification* by an engineer who did not write
the RTL. Every check compares what the ports show with the reference model
``amdu_model`` (``model/amdu_model.sv``) or with a value that one of those two
documents states. A failed check prints ``BENCH FAIL`` with the run, the time,
the cycle and what was expected and seen, and a run that passes ends with the
line ``BENCH PASS``.

The bench is built by Verilator (``--binary --timing``) from the RTL files of
``designs/dispatch_top.json`` followed by the three SRAM models, the reference
model, the status crossing checker (``tb/status_crossing_check.sv``) and the
bench. It runs once for each entry of the bench's plusargs, with
``+period_ns`` last. Parameters are not overridden, and the bench reads no
file and writes none. The lanes per tile are read from ``CONFIG``.
``make check-lanes`` builds the same bench at ``LANES`` of 5 and 3, from a
copy of the RTL with the package constant changed, and runs every run of
the bench.

Only a second build with ``SYNCHRONIZER_SKEW`` defined, on the RTL, reaches
inside ``dut``: the first stage of the BIST status synchronizer and a lock
bank's SRAM model, for the status crossing cases of ``test=bist``.
``make check-status-crossing`` builds it and runs ``test=bist`` with three
draws of the late bits. The sign-off tool's mutants build the design
without its hierarchy, so that build cannot serve as an extra bench there,
and a mutant of the status filter is caught only if the plain bench
catches it.

Gaps, operands, ready percentages and response delays are drawn with
``$urandom``, which the sign-off tool and the netlist runs reseed. A case that
needs a particular state sets it up directly at the ports, for example by
holding memory responses, so that no check depends on the seed. The status
crossing cases draw the late bits with ``$urandom`` too, and a correct
design passes with every draw.

Testbench
---------

The bench has one agent for each port group of the block.

.. list-table::
   :header-rows: 1

   * - agent
     - ports
     - behaviour
   * - message source
     - ``msg_in_``
     - sends queued beats, each after a chosen gap, and holds a beat until it
       is taken, at which point the model runs the message
   * - reply sink
     - ``reply_out_``
     - ``tready`` at a chosen percentage; every reply is matched against the
       model
   * - NIC memory
     - ``mem_req_``, ``mem_rsp_``
     - applies a store and reads a load when the request is taken, and
       answers every request once within 256 cycles (requests to one
       address in order, others in any order), with ``mem_req_ready`` at a
       chosen percentage or held low; a test can hold the response to a
       chosen store or to the next loads taken
   * - neighbor source
     - ``nbr_in_``, ``nbr_out_``
     - random beats, or every bit toggling each cycle in the power run
   * - register host
     - ``axil_``
     - one access at a time, address and data presented together; in
       ``test=tables`` also a write master that presents a write's data
       after its address, and the next write as soon as the address and
       data of the last one are taken, without waiting for its response
   * - IEEE 1687 host
     - ``ijtag_``
     - drives capture, shift and update on the falling edge of ``tck`` and
       keeps the expected state of the SIB, the locking SIB, the key register
       and the trap
   * - clocks and resets
     - ``core_clk``, ``ctl_clk``, ``tck``, resets, ``test_mode``, ``scan_en``
     - ``core_clk`` from ``+period_ns``, ``ctl_clk`` at twice that period
       with its rising edges on those of ``core_clk``, and ``tck`` at 20 ns
       with its first edge at 7.37 ns

Inputs change in the middle of a ``core_clk`` cycle and outputs are sampled
there, so the bench never races a register of the design. Resets and
``test_mode`` change 0.1 ns after a rising edge, so that every port has
settled before it is sampled. This is needed because Verilator can run the
``core_clk`` and ``ctl_clk`` processes of one edge in separate passes, and a
bench that samples on the rising edge then reads some registers after they
have changed.

Reference model
---------------

``amdu_model`` holds the handler table, the microcode, ``EXEC_LIMIT``, a
memory image and the counters. When a beat is taken the model runs the whole
handler at once, following *Interface*, section *Lane instruction set*, and
records its replies, loads, stores and end (normal, flagged, bad opcode, out
of range or limit). Running handlers to completion in arrival order gives the
exact result when handlers that take a lock touch only memory that belongs to
their lock, and lock-free handlers touch only their own memory. Every test
follows that rule, because *Interface*, section *Where requests meet*, then
fixes the outcome: messages to one lock address are granted in arrival order,
and the second runs only after the first has ended.

The model also gives the inverse of the lock hash, which the bench uses to
place addresses in a chosen bank and entry, and the encoders for the
instruction set.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - replies
     - every reply equals the next reply of a message that still owes one,
       every expected reply arrives, and ``tlast`` is 1
   * - reply stability
     - ``reply_out_tvalid`` and the data are held until the beat is taken
   * - memory requests
     - address bits 2:0 are zero, strobes and data halves are as
       *Interface* states, the tag names a lane, no tag sends a request
       before the response to its last one, and a waiting request is held
       unchanged
   * - lock exclusion
     - a counter kept under a lock is loaded only when no other lane holds
       it, from its holder's load until the response to the holder's store
   * - final memory
     - every word of NIC memory equals the model's
   * - counters
     - ``MSG_COUNT``, ``ISSUE_COUNT``, ``REPLY_COUNT``, ``ERROR_COUNT`` and
       ``DROP_COUNT`` equal the model's counts
   * - neighbor bus
     - ``nbr_out_`` equals ``nbr_in_`` two cycles earlier in every cycle
       but scan shift, resets included
   * - core reset
     - ``msg_in_tready`` and ``mem_rsp_ready`` are 0 in every cycle that
       follows a ``core_clk`` edge at which ``core_rst_n`` was low, and
       ``mem_rsp_ready`` is 1 after every other edge outside test mode. For
       256 cycles after the reset ``mem_req_valid``, ``msg_in_tready`` and
       ``reply_out_tvalid`` stay 0.
   * - AXI4-Lite
     - every ready is 0 while ``ctl_rst_n`` or ``core_rst_n`` is low once a
       ``ctl_clk`` edge has sampled it low, in both ``core_clk`` cycles of a
       ``ctl_clk`` cycle. No response comes without an access waiting, or in
       the first cycle after ``ctl_rst_n``, and every access is answered
       within 1,000 ``ctl_clk`` cycles.
   * - watchdog
     - each run has a cycle limit

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - run
     - what it checks
     - review findings and cases
     - figures
   * - ``test=throughput``
     - Tables loaded through AXI4-Lite. Eight probes of a handler that
       starts with ``LD``, one a tile, first on an idle block and then while
       a lane on every tile fetches rows. Then 384 handlers of 32
       instructions from an unaligned start (five row reads), each taking
       its own lock, first with the lock addresses spread over the banks and
       then with all of them in bank 0. The interval is the mean over
       messages 128 to 383, with the source never idle.
     - R1 (bank 0), R4 (row fetch in the issue cycle), R5
     - ``message_interval_cycles`` (the worse pass, both at most 2.5) and
       ``first_issue_cycles`` (idle, at most 9)
   * - ``test=virus``
     - Every lane loops inside one buffered row on adds and shifts of
       ``0x5555...`` and ``0xAAAA...``, lock-free, with ``EXEC_LIMIT`` at
       8,000. The SIB and, with the key, the locking SIB are opened, and all
       eleven engines run in continuous mode. Every neighbor bit toggles each
       cycle. After the window every engine is busy and none has failed, and
       the lanes reach ``EXEC_LIMIT`` at one instruction a cycle. The same
       loop is first timed without BIST.
     - R12
     - ``virus_window_start_ns``, ``virus_window_end_ns``
   * - ``test=locks``
     - Two messages to one address, and ``WAIT_COUNT`` at 1. 64 atomic
       increments on one address among 64 on others. X and Y in one entry:
       X released while Y is held and a message to Y waits, a third tag
       waiting for a way. A release in the cycle of a compare: the store
       response of the holder is held, a waiter is queued, and a third
       message is sent from 2 cycles before to 14 cycles after the
       response. Every lane busy, then three messages to one address back
       to back. The case of A, B and C in one entry. In every bank, with
       tags of mostly zeros and mostly ones, a holder in way 0 and a holder
       in way 1 (the other way free), each met by a further message that
       must wait. In every bank, a message sent 0 to 3 cycles behind a
       grant, to the granted address and to the other way's holder. A
       lock-free message and a locking message to one address, dispatched
       two cycles apart from behind 24 to 31 waiters while every lane is
       busy, and the locking message must not wait. In every bank, a holder H,
       a grant on another index, a message on H's index in the next bank
       and then a message to H's address, which must wait for H. One
       message to each of the 34 addresses one bit away from a held
       address, none of which may wait for it.
     - R1, R2 and R4, and the case where A and B hold both ways, W1 waits
       for A and W2 for C, and W2 is granted within 60 cycles of B's
       release, before A's release and before M3
     - none
   * - ``test=memory``
     - 160 handlers of loads, stores, every opcode and atomic increments,
       with ``mem_req_ready`` at 60% and responses after 1 to 200 cycles.
       Two atomic adds on X with ``mem_req_ready`` held low for 150 cycles
       from A's load, so that A's store waits, and traffic from other tiles.
       Responses at exactly 256 cycles. Turns by tile on both chains: for
       each column c, every lane of the tiles from column c eastward runs 12
       loads in a loop with ``mem_req_ready`` at 25%, and then 12 replies
       with ``reply_out_tready`` at 25%, while the tiles west of c get
       handlers that end at once. The tiles are placed by the lane choice
       of *Specification*, from the tile of a probe's load. Over the middle
       of each run every active tile gets at least half of an equal share
       of the port. First, with every lane but the highest of each tile
       held by loads answered after 256 cycles, one more message must
       reach ``mem_req`` from the highest lane of the next tile in
       round-robin order within 9 cycles.
     - R3 (X ends at X+2)
     - none
   * - ``test=tables``
     - Reset values of every register; ``CONTROL`` and ``STATUS``;
       ``EXEC_LIMIT``; SLVERR for unmapped and misaligned addresses and for
       strobes other than ``4'hf``, with nothing changed; writes to read-only
       registers. Right after a write refused for its strobe, a write of
       ``EXEC_LIMIT`` whose data comes 4 cycles after its address. Four
       writes presented back to back (``EXEC_LIMIT``, two handler words and
       a microcode word), each as soon as the last one's address and data
       are taken: each is answered OKAY, in order and never before it is
       taken, and each reads back as written. A refused write and a write
       of ``EXEC_LIMIT`` behind it, each with its data 2 cycles after its
       address: SLVERR, then OKAY with the value written. A write and a
       read presented together; table words read back. 40 messages through a handler that uses every opcode, with
       boundary operands. The three error ends and ``END`` with its error
       bit, beats with ``tlast`` at 0, an invalid entry and an entry of
       length 0. A beat with ``tlast`` at 0 sent 0 to 5 cycles after a
       message for an invalid entry, so that both are dropped in one
       cycle. A lock released by a handler that ends at ``EXEC_LIMIT``.
       A handler that jumps past its end into a row that is not buffered,
       once on every lane.
       A handler entry and then a microcode word rewritten during traffic.
       A handler looping one instruction a cycle, with ``EXEC_LIMIT``
       lowered from 1,024 to 100 about 555 cycles after its reply, must end
       within 100 cycles.
     - none
     - none
   * - ``test=reset_core``
     - Random inputs from a random start, then all three resets at their
       minimum lengths together. A core reset of 72 cycles in mid-traffic
       with replies back-pressured. The first two loads taken in that
       traffic get no response until the reset, so two lanes are always
       waiting on memory when it comes. Their responses are given in the
       first cycle with ``mem_rsp_ready`` at 1 after the reset (cycle 1 of
       the drain window) and in the last cycle of the window, and both must
       be taken there. A register read starts in the first cycle after the
       reset. Then 32 handlers that load and then hold their lane for about
       300 cycles are sent, so every lane takes exactly one. Each lane must
       send its load after the drain window, and each reply must carry the
       lane's own data. A core reset in each of 12 ``ctl_clk`` cycles of a
       register write. A write and a read of ``EXEC_LIMIT`` taken together
       at the first ``ctl_clk`` edge of a core reset, once with the reset
       falling in each ``core_clk`` cycle of a ``ctl_clk`` cycle: both are
       answered only after the reset, the write first, and the read returns
       the written value. A write of ``EXEC_LIMIT``, a write of ``CONTROL``
       and a read of ``CONTROL``, each with a core reset first sampled 1 to
       12 cycles after its handshake. All three resets together in
       mid-traffic.
     - R6, R10
     - none
   * - ``test=reset_other``
     - ``ctl_rst_n`` in mid-traffic (messages go on, ``CONTROL`` and counters
       kept) with a read in the first cycle after it. ``ctl_rst_n`` in each
       of 12 cycles of a write and 4 of a read. A write and a read taken
       together at the first ``ctl_clk`` edge of ``ctl_rst_n`` get no
       response, and the write leaves either value. ``tck_rst_n`` in mid-scan
       and in mid-traffic, with a scan in the first ``tck`` cycle after it.
     - none
     - none
   * - ``test=bist``
     - The queue engine, then the reply queue and lock banks, then the code
       memories with lanes fetching rows, each started in mid-traffic and
       polled until done. No message is taken while BIST is active, every
       queued message is issued and answered, and both ways of an entry can
       be held in every bank afterwards. After the code memories
       ``reload_needed`` is set and ``msg_in_tready`` stays 0 until the
       tables are reloaded and ``tables_valid`` is written, and lanes
       waiting for a row finish correctly. ``tck_rst_n`` stops a continuous
       run. Every engine without a planted fault ends done without a fail.
       Built with ``SYNCHRONIZER_SKEW``, the run plants a coupling fault in
       lock bank 3 (a write of 0 to entry 254 sets entry 255), so that the
       last read of the march is the first to fail, holds back a random
       half of the status bits that change at the synchronizer's first
       stage for one ``tck`` edge, and captures at every ``tck`` edge
       through a single run and a continuous run that fails after
       ``done``. No capture may show ``done`` without the ``fail`` and
       ``fail_address`` of its pass, and ``fail_address`` is 0 while
       ``fail`` is 0.
     - R7
     - none
   * - ``test=lsib``
     - Path lengths of 3, 163, 243 and 83 bits; the key opens the locking
       SIB; a wrong key and the trap bit each spring the trap; the trap
       survives ``tck_rst_n``, ``ctl_rst_n`` and a ``test_mode`` pulse with
       ``scan_en``; ``core_rst_n`` clears it, and the key then opens the
       segment.
     - R9
     - none
   * - ``test=lsib_write``
     - With ``test_mode`` at 1 and the locking SIB opened by the key, a scan
       that writes 0 into the locking SIB bit and, at the same time, a
       microcode write, each to a word of its own, with the update edge at
       each offset from 6 ``core_clk`` cycles before the write's handshake
       to 12 after it (``tck``'s low phase is lengthened by one
       ``core_clk`` period where the offset needs the other parity). Each
       write must be answered SLVERR three ``ctl_clk`` cycles after it is
       taken or OKAY five or six cycles after, to the edge that takes the
       response. After ``test_mode`` falls, each word is read back and must
       be new after OKAY and old after SLVERR, and eight messages, one on
       each tile, run every word and store and reply their sum. Once,
       ``ctl_rst_n`` is pulsed in the cycle after such a write's handshake:
       a read of ``ID`` offered at the first ``ctl_clk`` edge after it must
       be taken and answered as after a ``ctl_rst_n`` with the port idle
       (taken at the third edge, answered three cycles later). Once, the
       update writes the trap bit instead, which shuts the locking SIB as
       well.
     - none
     - none
   * - ``test=scan_guard``
     - ``test_mode`` raised for 40 cycles with the locking SIB shut and 48
       handlers running or queued: none of them replies, and ``CONTROL``,
       the counters and ``EXEC_LIMIT`` read their reset values. The tables
       keep their contents, so traffic runs afterwards without a reload.
       Then microcode writes, each to a word of its own, with
       ``test_mode`` raised 0 to 13 cycles after the handshake, for 60
       cycles and for one cycle, and one write in test mode. A write
       answered OKAY must be in all four copies: the word is read back,
       and eight messages, one on each tile, run every written word and
       store and reply their sum. One answered SLVERR must change nothing;
       one not answered may leave either value and is written again. The
       write in test mode must be answered SLVERR.
     - R8 (at the ports)
     - none

The eleven runs together take about 35 s of simulation with the bench
built at ``-O1``, as the sign-off tool builds it.

Where the documents are silent
------------------------------

The bench takes these decisions. Each follows from the text where it can.

- The bench drives a ``lock_key`` that reads the same in both bit orders,
  and the wrong key differs from it in both, so the key register's bit
  order, which *Interface* gives, is not tested.
- The first bit out of ``ijtag_so`` after capture is taken to be the last
  element's last bit, with no extra stage. Scans without an update are used
  to read BIST status and to measure the path, as the client port allows.
- How long a March C- run takes is not given, so runs are polled until
  ``done``.
- No AXI4-Lite response may rise while ``core_rst_n`` is low. A write
  answered before a core reset leaves the reset value, and one answered
  after it the new value. A read answered after a core reset returns the
  value after the reset. A write cut by ``ctl_rst_n`` may leave either
  value but must not be answered.
- In the R6 case the stale response comes in the last cycle of the drain
  window, later than the 256 cycles that NIC memory may take. That is the
  case as the review gives it.
- A change of ``test_mode`` is expected to reset ``CONTROL``, the counters,
  ``EXEC_LIMIT`` and every running or queued handler. The drain window after
  it, and AXI4-Lite reads of the tables in test mode, are not specified and
  not checked.
- A write in progress when ``test_mode`` changes may be answered before the
  forced reset ends it. The bench takes that a microcode write so answered
  OKAY is in all four copies and one answered SLVERR changed nothing; one
  ended without a response may leave either value, as after ``ctl_rst_n``.
- The port "serves one transaction at a time", and AXI4-Lite lets a master
  present the next write before the last response. The bench takes that
  every write whose address and data are taken is answered once, in
  order, and takes effect, whatever the port does with its readies in the
  meantime; when the readies rise during an access is not checked.
- ``WAIT_COUNT`` is checked only where the documents fix it: one message
  waiting once for one holder.
- Read-write registers are written with their defined bits only, and bits
  31:16 of ``CONFIG`` are not checked.
- A handler that reaches ``EXEC_LIMIT`` exactly at its ``END`` is not used,
  since the order of the two checks is not given.
- A reset ready rule that lasts "until the core reset has ended" is held
  until ``core_rst_n`` rises. When the readies rise again is not checked,
  but every access still waiting then must be served.
- ``mem_rsp_ready`` is 0 in the first cycle after ``core_rst_n`` rises,
  although every response is to be taken for 256 cycles after the rise.
  The bench counts the drain window from that first cycle for the outputs
  that must stay 0, and gives the first stale response of the R6 case in
  the first cycle of the window with ``mem_rsp_ready`` at 1.
- One beat a round for every tile behind a stage gives no bound over a
  short interval, so the turns by tile are held to half an equal share,
  counted from the beat at which every active lane has started up to half
  of the beats. On the RTL every share is exact to within one beat.

Results on the RTL
------------------

Figures from ``signoff run signoff/dispatch_top.toml --only
lock,design,bench`` and ``--only lock,design,bench,mutants`` on the full
design (32 lanes, eleven SRAMs, ``+period_ns=1.111``). Every run also
passed with ``+verilator+seed+2`` to ``+verilator+seed+5``, and
``test=memory``, ``test=reset_core`` and ``test=reset_other`` with
``+period_ns`` of 1.0, 1.5 and 2.0.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
   * - ``test=throughput``
     - pass
     - ``message_interval_cycles`` 1.957 (1.933 spread, 1.957 in bank 0),
       ``first_issue_cycles`` 8 (8 on every tile, also 8 with row fetches)
   * - ``test=virus``
     - pass
     - window from 11,689.9 to 13,911.9 ns, lanes at 0.997 instructions a
       cycle with BIST and 0.991 without
   * - ``test=locks``
     - pass
     - W2 granted 23 cycles after B's release
   * - ``test=memory``
     - pass
     - every tile's share within one beat of an equal share on both chains
   * - ``test=tables``
     - pass
     -
   * - ``test=reset_core``
     - pass
     - stale responses taken in cycles 1 and 255 of the drain window; the
       write and read taken at the first edge of a core reset answered 5
       or 6 and 11 or 12 cycles after it ends
   * - ``test=reset_other``
     - pass
     -
   * - ``test=bist``
     - pass
     -
   * - ``test=lsib``
     - pass
     -
   * - ``test=lsib_write``
     - pass
     - update up to 1 cycle after the handshake: SLVERR in 3 cycles;
       from 2 cycles after: OKAY in 6
   * - ``test=scan_guard``
     - pass
     -

The eleven runs take 45.4 s one after another with the sign-off's bench
build of commit ``d609814``, on the shared machine beside a tile layout of
twelve threads and the landing checks, against the sign-off's 40 s: the
longest are ``test=lsib_write`` at 13.2 s, ``test=locks`` at 8.3 s,
``test=bist`` at 7.0 s and ``test=lsib`` at 6.8 s. The ten runs without
``test=lsib_write`` took 21.0 s one after another on commit ``b311015``
and take 32.1 s in this measurement, so the machine's load counts for
about half as much again; ``test=lsib_write`` spends nearly all of its
112 us of simulated time in 21 scans of 163 bits that open the locking
SIB and 21 of 83 bits that shut it, at ``tck``'s 20 ns.

The registered readies of ``msg_in``, ``mem_rsp`` and AXI4-Lite moved each
reset rule of the bench from the pin to the pin as sampled at the last edge
of its clock. With the old rules the bench failed ``test=reset_core`` and
``test=lsib`` on the AXI4-Lite readies in the ``ctl_clk`` cycle in which
``core_rst_n`` had fallen but no ``ctl_clk`` edge had sampled it yet, and
``test=memory`` on ``mem_rsp_ready`` in the first cycle after a core reset.

Before the R6 setup was made deterministic, ``test=reset_core`` failed with
``+verilator+seed+1`` and ``+verilator+seed+3`` ("no two loads outstanding
at the core reset"), because the loads to hold were picked from whatever the
random traffic had outstanding at that moment. No other run depended on the
seed.

Mutants
~~~~~~~

The sign-off draw (default seed) takes about 17 minutes with ``-j 4``,
including the equivalence proofs of the survivors. In the landing checks
on commit ``d609814`` (RTL of commit ``17a28eb``; the same draw and the
same survivors as on commit ``b311015``) five drawn mutants are proved equivalent, two in the
draw of all modules and three in the control draw, and one is set aside by
the tool. Each of them is redrawn. The survivors below are numbered as in
that draw.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - before the turns by tile
     - 26 caught
     - 18 caught
   * - with them
     - 27 caught
     - 18 caught

The turns by tile were written for a survivor of the first draw on the
current chains, a stuck bit in the round-robin flag of the memory chain
stage of column 2 (``mem_chain_stage`` line 95). With the tiles of columns
0 and 1 idle, the flag of a beat from tile 4 that follows one from tile 5
was set, so the stage of column 3 kept giving the turn to column 2, and
tiles 6 and 7 got 3 of 80 beats against 37 each for tiles 4 and 5. The
first draw ran on the RTL before ``msg_in_tready`` and ``mem_rsp_ready``
were registered, and the second on the current RTL, which drew the same
mutants, some under other numbers. Earlier draws led to the cases for a
lock-free message two cycles ahead of a locking one on its address, an
out-of-range jump into a row that is not buffered on every lane, and a
compare in another bank on the index of a held entry.

A fault outside the draw passed every run of the bench before the write
cases of ``test=tables`` above: ``write_release`` of ``ctl_axil`` with its
strobe term joined by OR (``... && write_data_held || write_strobe !=
4'hf``). It releases a held write whenever the last write data taken had a
strobe other than ``4'hf``, and releases a write with a full strobe in the
cycle its access starts. Every earlier write came with its address and
data together and waited for its response, and register writes are
answered within a few cycles, so neither effect reached a port. The bench
now catches it in two ways, each on its own: a write address taken after a
refused write is dropped before its data comes, and a write presented
behind a table write is taken during that write's access and dropped at
its end; either write is never answered. ``make check-bench-faults`` runs
``test=tables`` with the fault patched into a copy of the RTL and requires
both reports. Each case was also run alone (the other one taken out of a
copy of the bench) on the faulty RTL, and failed.

Four faults of microcode writes, each a patch on a copy of the RTL, are
caught by the bench (``make check-bench-faults``). Two are caught by the
microcode cases of ``test=scan_guard``: a load that ends, without writing,
once a ``test_mode`` change blocks code reads, so that a write with
``test_mode`` raised 5 or 7 cycles after its handshake is answered OKAY and
leaves the word old in every copy; and a write in test mode sent to the
copies instead of being refused, which is then answered OKAY. Two are caught by
``test=lsib_write``: a write load that waits while code reads are blocked,
as before the mend of writes that the locking SIB's shutting meets (*RTL
freeze* in *Specification*), which leaves such a write unanswered (``not
answered in 400 ctl_clk cycles``); and a copy that passes its write's row
to the merge as 0 while code reads are blocked, which writes zeros over the
rest of the row (``reads 00000000 after test mode``).

The remaining survivors change nothing that the documents state at the
ports.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason
   * - 0
     - ``bist_engine`` of lock bank 0, reset of ``read1_address`` lost
     - the register is loaded from the registered macro address in every
       cycle and is read only two cycles after a read, so the lost reset
       never reaches an output. The mutant is equivalent, but the proof
       did not finish on the full design.
   * - 13
     - ``clock_gate`` of one lane, ``test_enable`` inverted
     - the lane clock runs in every functional cycle, but each register
       behind the gate has its own enable or is loaded before it is used.
       In scan shift the gate would follow lane busy, which only the scan
       chains of the netlist show.
   * - 19
     - ``sram_64x256`` of microcode copy 3, ``!read_block`` stuck at 1
     - the macro is read while code reads are blocked, but the wrapper
       output stays forced to 0 (``data_block``) but in the two cycles
       that pass a microcode write's row to its merge; a first-row read
       in those cycles reaches the fetch register only after the merge
       has taken the write's row (as it does with code reads open), and
       ``code_mask`` forces the fetch register's outputs to 0, so only the
       macro pins and that register change
   * - 95
     - ``bist_engine`` of microcode copy 0, reset value of ``memory_ce``
       stuck at 1
     - the engine asks for a read only while ``core_rst_n`` is low, which
       reaches the macro only if BIST owns it then, and no compare uses
       that read
   * - 102
     - ``bist_engine`` of microcode copy 1, ``!busy`` stuck at 1 in
       ``start``
     - a run bit cleared and set again while the engine is busy restarts
       the march instead of running a second one after it. Both end done
       without a fail, and the documents give neither the length of a run
       nor the outcome of a re-issued run bit.

Known misses
~~~~~~~~~~~~

No run fails on the RTL. The mutant check for all modules stands at 27 of
30 against a bar of 26, and the check for control logic at 18 of 20
against 14. On the tile's own modules the draw catches 26 of 30 (bar 26)
and 17 of 20 in control logic (bar 14), with no margin on the first. The
four survivors there are two changes of order in the tile's round-robin
arbiters, which the documents leave free, a lane clock gate held open,
which changes only power, and a row taken while the lane is not waiting,
for which no reachable case was found. H_ISA shifts an operand with bit 62
set by 0 and 1 and writes ``r0`` to ``r3``, for a survivor in lane 0's
write port and one in lane 3's shift input.

In a netlist a scan shift moves chain bits through the port registers.
From the first cycle with ``test_mode`` and ``scan_en`` both 1 until 40
cycles after ``test_mode`` falls, the bench does not check replies,
memory requests, the readies' reset and drain rules or AXI4-Lite
responses, and does not book beats taken on ``msg_in``. It counts what it
skipped and prints it at the end of the run. On the routed tile's netlist
``test=lsib`` skips 6 to 8 replies there.

The AXI4-Lite registers are reset only by ``ctl_rst_n``, so a change of
``test_mode`` does not clear them, although the interface states that it
resets every scanned flip-flop. Their data registers sit on the masked
chains, but the rest of their state outlasts the window above.

Not checked by this bench: scan shift and the scan outputs (the RTL has no
chains), the four-state reset and the netlist runs, which are separate
scripts and sign-off checks. The arbitration of the chains is checked only
as shares at the ports, so a fault that keeps the shares but changes the
order within a round is not seen.

Project checks outside the bench
--------------------------------

These scripts cover what neither the bench nor the sign-off command checks.
Each has a planted fault that it must report, and ``make signoff`` runs
them all.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - planted fault
     - result
   * - ``check-four-state``
     - Icarus run of the top's RTL (elaborated by Yosys) from unknown state:
       after the minimum resets no handshake, scan, IEEE 1687 or status
       output is unknown for 320 cycles, and no clock gate sees an unknown
       enable inside the reset
     - ``axil_bvalid`` without reset; a lane clock gate without reset in its
       enable
     - passes; both faults reported
   * - ``check-vt-tile``, ``check-vt-top``
     - SLVT at most 25% of each level's cells, physical-only cells left out
     - a netlist at 33.3% SLVT
     - tile 0.3% routed, top 6.5% placed
   * - ``check-scan-tile``, ``check-scan-top``
     - every chain traced from ``scan_in`` to ``scan_out`` in the netlist and
       shifted with a random pattern, masked chains reading 0 while
       ``code_mask`` is 1. On the top, no flip-flop of the test controller
       or the IEEE 1687 network may be on a chain or read a scan flip-flop.
     - a stuck scan enable; a cut chain; the test controller's second reset
       stage reading a scan flip-flop of chain 13
     - tile passes; the final top netlist of run ``top-route-5`` with the
       tile's final netlist passes (16 chains, 56,554 scan flip-flops,
       3,896 shift cycles with the mask off and on), and so does the placed
       top of commit ``2dbaa22`` (56,563 scan flip-flops, 3,640 cycles).
       The placed top of commit ``8f7591b`` fails, with
       ``u_test_ctrl.pin_reset_stage2`` reading
       ``u_mem_port.mem_rsp_ready``.
   * - ``check-r8-tile``, ``check-r8-rtl``, ``check-r8``
     - design review R8: no table word at a scan output or port with the
       locking SIB shut, and the flush passes with the key
     - the chain 0 mask gate tied off
     - tile passes; the RTL run passes with the table write and AXI4-Lite
       data registers on the masked chains; on the final netlists of run
       ``top-route-18`` the top passes (2 h 43 min): no table word in the
       unloads with the locking SIB shut, before and after a capture, 296
       table words in 37 registers in the flush with the key, no table word
       at a port in test mode. The shut unload held 9,037 unknown bits, which
       the search cannot judge, and one port value in test mode matched a
       decoy word, which the port search does not count as a failure (listed
       as weaknesses)
   * - ``check-r9-rtl``, ``check-r9``
     - design review R9: trap and key across every reset and a scan shift
     - none beyond the bench's own wrong-key cases
     - RTL passes; the final netlists of run ``top-route-18`` pass
   * - ``check-code-mask``, ``check-code-mask-any-state``
     - Yosys k-induction on ``test_ctrl``: with ``test_mode`` at 0, a change
       of ``code_mask`` comes where the tile's registered reset is asserted
       in that cycle or the next, the reason of the top's two-cycle paths
       through ``code_mask``
     - ``code_mask`` also following ``bist_active``
     - proven once ``test_mode`` has been 0 for three cycles (induction of
       length 3); from a free state it fails where test mode is left as the
       locking SIB opens (listed as a miss)
   * - ``check-flat-timing``
     - OpenSTA on both netlists with every tile copy's parasitics, each
       corner and mode in a session of its own; fails on negative slack
     - one copy's SPEF with its units three times too large
     - placed top with ideal clocks: -81.3 ps setup at SS in func and
       mbist (325 endpoints), shift and FF pass; the routed top is not run
       yet
   * - ``check-bench-faults``
     - the bench's ``test=tables`` or ``test=scan_guard`` on a copy of the
       RTL with a fault patched in; it must fail with the lines named for
       the fault
     - ``write_release`` of ``ctl_axil`` (line 82) with its strobe term
       joined by OR instead of AND, so that a write is released as soon
       as its strobe is not ``4'hf`` and at once when it starts its access;
       and four faults of ``fetch_unit`` and ``core_regs`` in microcode
       writes across a ``test_mode`` change or the locking SIB's shutting
       (see *Mutants*)
     - reported by both cases: the write whose data comes 4 cycles after
       its address is never answered (its address is dropped behind the
       refused write's strobe), and of four writes back to back one is
       never answered (it is taken while the one before it is in its
       access and dropped at that access's end); the microcode faults:
       a write answered OKAY that reads old, a write in test mode answered
       OKAY, a write that the locking SIB's shutting meets never answered,
       and words that read 0 after such a write
   * - ``check-flat-ir``
     - the top's power-virus drop at each tile copy added to the tile's
       own map, at most 2.4%, with a picture of each rail
     - the top's map scaled by 1.5
     - on a placed top at estimated activity 1.96% (VDD) and 1.69% (VSS);
       the routed top's sign-off maps do not exist yet

The top's scan check holds the test controller and the IEEE 1687 network off
the chains by register pattern (``u_test_ctrl.*`` and ``u_ijtag_network.*``)
and fails when a pattern matches no flip-flop. A synthesis that merges one
of their flip-flops into a scanned one leaves no name to find, so the check
also walks back from the D input (and any asynchronous set or reset) of each
of their flip-flops through buffers and inverters, and fails when it reaches
a scan flip-flop. The walk stops at any other gate, because the controller's
quiesce sequence and the BIST status synchronizers read scanned registers
through logic by design (1,030 such paths into 131 of their flip-flops on
a placed top of the RTL before commit ``0988a2e``, whose IEEE 1687 network
gained the status filter). Only 7 of their 601 flip-flops there take D
through buffers and inverters alone. The others have a gate on D (a synchronous reset, an
enable or their own logic), and a merge behind that gate is not seen. A
failure of the chain structure ends the run before the shift.
