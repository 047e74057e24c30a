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
model and the bench. It runs once for each entry of the bench's plusargs, with
``+period_ns`` last. Parameters are not overridden, and the bench reads no
file and writes none. The lanes per tile are read from ``CONFIG``.

Gaps, operands, ready percentages and response delays are drawn with
``$urandom``, which the sign-off tool and the netlist runs reseed. A case that
needs a particular state sets it up directly at the ports, for example by
holding memory responses, so that no check depends on the seed.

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
     - one access at a time, address and data presented together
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
     - ``msg_in_tready`` and ``mem_rsp_ready`` are 0 in every cycle with
       ``core_rst_n`` low, and ``mem_rsp_ready`` is 1 otherwise. For 256
       cycles after the reset ``mem_req_valid``, ``msg_in_tready`` and
       ``reply_out_tvalid`` stay 0.
   * - AXI4-Lite
     - every ready is 0 in a ``ctl_clk`` cycle with ``ctl_rst_n`` low, or
       with ``core_rst_n`` low over the whole cycle. No response comes
       without an access waiting, or in the first cycle after ``ctl_rst_n``,
       and every access is answered within 1,000 ``ctl_clk`` cycles.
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
       Responses at exactly 256 cycles.
     - R3 (X ends at X+2)
     - none
   * - ``test=tables``
     - Reset values of every register; ``CONTROL`` and ``STATUS``;
       ``EXEC_LIMIT``; SLVERR for unmapped and misaligned addresses and for
       strobes other than ``4'hf``, with nothing changed; writes to read-only
       registers; a write and a read presented together; table words read
       back. 40 messages through a handler that uses every opcode, with
       boundary operands. The three error ends and ``END`` with its error
       bit, beats with ``tlast`` at 0, an invalid entry and an entry of
       length 0. A beat with ``tlast`` at 0 sent 0 to 5 cycles after a
       message for an invalid entry, so that both are dropped in one
       cycle. A lock released by a handler that ends at ``EXEC_LIMIT``.
       A handler that jumps past its end into a row that is not buffered,
       once on every lane.
       A handler entry and then a microcode word rewritten during traffic.
     - none
     - none
   * - ``test=reset_core``
     - Random inputs from a random start, then all three resets at their
       minimum lengths together. A core reset of 72 cycles in mid-traffic
       with replies back-pressured. The first two loads taken in that
       traffic get no response until the reset, so two lanes are always
       waiting on memory when it comes. Their responses are given in the
       first and in the last cycle of the drain window, and both must be
       taken there. A register read starts in the first cycle after the
       reset. Then 32 handlers that load and then hold their lane for about
       300 cycles are sent, so every lane takes exactly one. Each lane must
       send its load after the drain window, and each reply must carry the
       lane's own data. A core reset in each of 12 ``ctl_clk`` cycles of a
       register write. All three resets together in mid-traffic.
     - R6, R10
     - none
   * - ``test=reset_other``
     - ``ctl_rst_n`` in mid-traffic (messages go on, ``CONTROL`` and counters
       kept) with a read in the first cycle after it. ``ctl_rst_n`` in each
       of 12 cycles of a write and 4 of a read. ``tck_rst_n`` in mid-scan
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
       run. Every engine ends done without a fail.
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
   * - ``test=scan_guard``
     - ``test_mode`` raised for 40 cycles with the locking SIB shut and 48
       handlers running or queued: none of them replies, and ``CONTROL``,
       the counters and ``EXEC_LIMIT`` read their reset values. The tables
       keep their contents, so traffic runs afterwards without a reload.
     - R8 (at the ports)
     - none

The ten runs together take about 20 s of simulation with the bench built
at ``-O1``, as the sign-off tool builds it.

Where the documents are silent
------------------------------

The bench takes these decisions. Each follows from the text where it can.

- The bit order of the key register is not given. The bench drives a
  ``lock_key`` that reads the same in both orders, and the wrong key
  differs from it in both.
- The first bit out of ``ijtag_so`` after capture is taken to be the last
  element's last bit, with no extra stage. Scans without an update are used
  to read BIST status and to measure the path, as the client port allows.
- How long a March C- run takes is not given, so runs are polled until
  ``done``.
- A write cut by ``core_rst_n`` must hold the new value when its response
  comes after the reset; otherwise either value is accepted. A write cut by
  ``ctl_rst_n`` may leave either value but must not be answered.
- In the R6 case the stale response comes in the last cycle of the drain
  window, later than the 256 cycles that NIC memory may take. That is the
  case as the review gives it.
- A change of ``test_mode`` is expected to reset ``CONTROL``, the counters,
  ``EXEC_LIMIT`` and every running or queued handler. The drain window after
  it, and AXI4-Lite reads of the tables in test mode, are not specified and
  not checked.
- ``WAIT_COUNT`` is checked only where the documents fix it: one message
  waiting once for one holder.
- Read-write registers are written with their defined bits only, and bits
  31:16 of ``CONFIG`` are not checked.
- A handler that reaches ``EXEC_LIMIT`` exactly at its ``END`` is not used,
  since the order of the two checks is not given.

Results on the RTL
------------------

Figures from ``signoff run signoff/dispatch_top.toml --only
design,bench,mutants`` on the full design (32 lanes, eleven SRAMs,
``+period_ns=1.111``). Every run also passed with ``+verilator+seed+1`` to
``+verilator+seed+5`` (``+verilator+seed+1`` to ``8`` before the lock cases
were added), and ``test=tables`` with seeds 9 to 40 and with ``+period_ns``
from 1.0 to 2.0.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figures
   * - ``test=throughput``
     - pass
     - ``message_interval_cycles`` 1.929 (1.925 spread, 1.929 in bank 0),
       ``first_issue_cycles`` 8 (also 8 with row fetches)
   * - ``test=virus``
     - pass
     - window from 11,689.9 to 13,911.9 ns, lanes at 0.997 instructions a
       cycle with BIST and 0.991 without
   * - ``test=locks``
     - pass
     - W2 granted 22 cycles after B's release
   * - ``test=memory``
     - pass
     -
   * - ``test=tables``
     - pass
     -
   * - ``test=reset_core``
     - pass
     - stale responses taken in cycles 0 and 255 of the drain window
   * - ``test=reset_other``
     - pass
     -
   * - ``test=bist``
     - pass
     -
   * - ``test=lsib``
     - pass
     -
   * - ``test=scan_guard``
     - pass
     -

The ten runs take 19.3 s together, the longest being ``test=lsib`` at 5.3 s
and ``test=bist`` at 4.5 s. The survivor cases add about 1.3 s to
``test=locks``, and they also passed with ``+verilator+seed+2`` to
``+verilator+seed+4``.

Before the R6 setup was made deterministic, ``test=reset_core`` failed with
``+verilator+seed+1`` and ``+verilator+seed+3`` ("no two loads outstanding
at the core reset"), because the loads to hold were picked from whatever the
random traffic had outstanding at that moment. No other run depended on the
seed.

Mutants
~~~~~~~

The sign-off draw (default seed) takes about 17 minutes with ``-j 6``,
including the equivalence proofs of the survivors.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - before the new lock and drop cases
     - 21 caught
     - 16 caught
   * - with them
     - 24 caught
     - 16 caught
   * - with the survivor cases
     - 25 caught
     - 18 caught

The lock cases caught a stuck bit in the way-1 tag compare of bank 0
(``lock_bank``), a stuck bit in the bank hash (``amdu_pkg``) and a lost
second drop in one cycle (``msg_dispatch``). The survivor cases were then
written from the ten survivors of that draw, each traced at the ports and
checked against the mutant with ``+signoff_mutant=N``:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 4
     - ``scoreboard`` line 145, ``settling && outcome_remove`` stuck at 0
       in the waiter flag
     - caught by ``test=locks``. A lock-free message that is being issued
       is counted as a waiter by the same-address search of a locking
       message two cycles behind it, which then waits for a release that
       never comes. The flag is one bit per scoreboard entry, so the pair
       is placed behind 24 to 31 waiters.
   * - 96
     - ``lane`` line 397, ``decode_stop`` stuck at 0
     - caught by ``test=tables``. A lane whose next instruction is out of
       range in a row that is not buffered neither fetches the row nor
       ends, so the case is run once on every lane.
   * - 102
     - ``lock_bank`` of bank 3, ``update_load`` stuck at 1
     - caught by ``test=locks``. The in-flight index then follows every
       compare, so a compare in another bank on the index of a held entry
       of bank 3 makes the next compare in bank 3 forward the last grant's
       entry in place of the held one.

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
   * - 10
     - ``dispatch_tile`` line 68, reset value of the registered
       ``mem_req_ready`` stuck at 1
     - the register is reloaded in the first cycle after reset, while
       every lane is idle, and a lane that holds a request when the reset
       comes is cleared in the same cycle
   * - 15
     - ``clock_gate`` of one lane, ``test_enable`` inverted
     - the lane clock runs in every functional cycle, but each register
       behind the gate has its own enable or is loaded before it is used.
       In scan shift the gate would follow lane busy, which only the scan
       chains of the netlist show.
   * - 19
     - ``sram_64x256`` of microcode copy 3, ``!read_block`` stuck at 1
     - the macro is read in test mode, but the wrapper output stays
       forced to 0 and every functional read loads the macro output again,
       so only the macro pins change
   * - 28
     - ``egress``, ``prefer_read`` never set after a write
     - reads of the reply queue wait while the chain offers a write.
       Replies are delayed but neither lost nor reordered, the output rate
       under back-pressure is the same, and no reply latency is stated.
   * - 95
     - ``bist_engine`` of microcode copy 0, reset value of ``memory_ce``
       stuck at 1
     - the engine asks for a read only while ``core_rst_n`` is low, which
       reaches the macro only if BIST owns it then, and no compare uses
       that read
   * - 103
     - ``bist_engine`` of microcode copy 1, ``!busy`` stuck at 1 in
       ``start``
     - a run bit cleared and set again while the engine is busy restarts
       the march instead of running a second one after it. Both end done
       without a fail, and the documents give neither the length of a run
       nor the outcome of a re-issued run bit.

Known misses
~~~~~~~~~~~~

No run fails on the RTL. The mutant check for all modules stands at 25 of
30 against a bar of 26, and the check for control logic at 18 of 20
against 14. The five survivors of the first check change nothing that the
documents state at the ports, so a further catch there needs a stated
figure (for example a reply latency) or a test on the scan chains of the
netlist.

Not checked by this bench: scan shift and the scan outputs (the RTL has no
chains), the four-state reset and the netlist runs, which are separate
scripts and sign-off checks.
