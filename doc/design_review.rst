Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later on the plan alone; R13 and R14
come from a review of a later change to the spine's chain stages, made by a
reviewer who had no part in it. Each finding
below was shown by a failing case. The table keeps the case, its severity,
the fix that the design carries, and the test or run that covers it. Results
of those runs are in the run table under ``runs/`` and in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lock entry 17 holds X (way 0, lane 3) and Y (way 1, lane 7). Lane 3's
       release writes the entry with its stale copy of way 1, so Y reads as
       free and a second lane is granted Y. A read-modify-write release would
       cost four bank accesses a message.
     - high
     - Each lane keeps its held lock (bank, index, way) in a register in the
       dispatcher; a way is held only while its owner's register names it.
       A release clears the register and writes no SRAM. A grant writes the
       whole entry from the registered read with the last grant forwarded.
     - Pipeline model (two tags in one entry, fault variant with the stale
       write); bench ``test=locks`` (X released while Y is held, a new
       message to Y waits); bench ``test=throughput`` with every lock
       address in bank 0
   * - R2
     - A holds X and B waits on X. D (to X) compares in the cycle of A's
       release: forwarding the release grants D ahead of the older B, and not
       forwarding it puts D on the wait list after the only release.
     - high
     - A release flags every waiter on its entry, including a compare in
       progress in that cycle. Waiters keep their place in the arrival-ordered
       scoreboard, and a message waits behind any earlier waiter with the
       same address.
     - Pipeline model (fault variant: release not seen by the compare in
       progress); bench ``test=locks``
   * - R3
     - Two atomic adds on X: A's store waits in tile 0's request path while
       ``mem_req_ready`` is low, A ends and releases, B on tile 6 is granted
       and its load reaches memory first. X ends at X+1.
     - high
     - ``END`` waits for the response to the lane's last request, and NIC
       memory answers every request, stores included, and completes requests
       to one address in acceptance order.
     - Bench ``test=memory`` (ready held low across A's store, final value
       X+2)
   * - R4
     - With all 32 lanes busy, M is granted in cycle 3 with no lane in cycle
       4; N to X then compares with no update in flight and is also granted.
       The first-row read has no microcode port.
     - high
     - A free lane is reserved in cycle 2 and returned if the message waits;
       a dispatch starts only with a free lane. The dispatcher's first-row
       read has priority at its microcode copy.
     - Message and pipeline models (lanes as a resource); bench
       ``test=locks`` (all lanes busy, two messages to X back to back);
       bench ``test=throughput`` (``first_issue_cycles``)
   * - R5
     - A lane holds a 32-instruction handler about 60 cycles. Three lanes a
       tile give one message every 2.5 cycles only if a handler takes at most
       60 cycles, and the cell-count rule could choose three lanes.
     - high
     - ``LANES`` is set nearest the planned size only among values that meet
       the throughput. Cells are judged on the placed count.
     - Bench ``test=throughput`` with unaligned 32-instruction handlers
       at the chosen ``LANES``
   * - R6
     - Lane 3 has a load outstanding at a core reset. NIC memory returns the
       response after the reset, where a new handler on lane 3 has reused
       the tag.
     - high
     - After a core reset ``mem_req_valid`` stays 0 and responses are taken
       and dropped for 256 cycles, the longest response time that NIC memory
       is allowed. ``msg_in_tready`` rises only after that window and the
       lock-table clear.
     - Bench ``test=reset_core`` (response at the last cycle of the
       window, the next load on that lane gets its own data)
   * - R7
     - An open SIB starts the lock-bank engine while lane 5 holds A. March C-
       leaves every word 0, so A is granted twice, or the queue engine zeroes
       queued payloads.
     - high
     - A BIST start stops message intake, issues the queued messages, and
       gives the engines their SRAMs only when the queue and reply queue are
       empty and no lock is held. Lock tables and queues are cleared after
       the run, or after a ``tck_rst_n`` in mid-run, before
       ``msg_in_tready`` rises.
     - Bench ``test=bist`` (each engine started in mid-traffic, a
       ``tck_rst_n`` in mid-run)
   * - R8
     - With about 45,000 flip-flops in 16 chains, one unload shows every
       instruction buffer, and a planted fetch request with two capture
       clocks reads any microcode row.
     - high
     - While ``test_mode`` is 1 and the locking SIB is shut, the code
       memories are not read, code-holding flip-flops sit on their own chains
       with outputs and scan-out forced to 0, and that gate and
       ``lock_key`` are unscanned ``tck`` logic.
     - ``make check-r8-tile`` (passes on the tile netlist); ``make
       check-r8-rtl`` and ``make check-r8`` on the top. The RTL run found
       table words in the table write registers of the fetch units and the
       dispatcher, which now sit on the masked chains, and in the AXI4-Lite
       data registers, which no ``test_mode`` change resets (open). The
       placed top's netlist first had the test controller on the chains,
       which now stays unscanned; the run on the new netlist is still to
       come.
   * - R9
     - A 32-bit key falls in about 80 minutes, and traps cost nothing when
       they are written with 0 and ``tck_rst_n`` clears them.
     - high
     - A 64-bit key; the trap also springs on a locking-SIB update under a
       wrong key; only ``core_rst_n`` clears the trap.
     - Bench ``test=lsib``; ``make check-r9-rtl`` passes; on the placed
       top's netlist every IEEE 1687 step passed and the chain steps failed
       on the scanned test controller, which now stays unscanned; the run on
       the new netlist is still to come
   * - R10
     - A reset is a multiplexer on D and needs a clock edge, but the lane
       clock gate gives none while the lane is idle. A gated register
       holding a memory write survives the reset and is sent in the first
       cycle after it.
     - high
     - The lane gate is enabled by busy, issue or reset, and the minimum
       reset length covers the reset pipeline and the gate's latch.
     - Bench ``test=reset_core`` (no request, reply or done in the first
       cycle after a minimum-length reset); four-state reset simulation
   * - R11
     - At an SRAM column M1 to M4 are blocked over 46.8 um, and about 1,470
       long-bus tracks need a spine of at least 112 um, not 100.
     - high
     - Replies and memory requests merge along the spine through one stage a
       column, with one register a column. The top's own logic adds local
       nets across every column, so the spine is 225.50 um.
     - Floorplan track count at x = 100, 200 and 300 um and the top's
       global route: not met yet, 27 horizontal-overflow gcells over the
       SRAM columns and 1,332 overflow in all (run ``top-place-6``)
   * - R12
     - A row read reaches execution four cycles later, so lanes that branch
       across rows issue at most half the cycles, and traffic cannot read
       every SRAM each cycle.
     - medium
     - In the power virus the lanes loop inside one buffered row, every BIST
       engine runs continuously after the quiesce, and the neighbor bus
       toggles.
     - Bench ``test=virus``
   * - R13
     - The spine's chain stages request from a registered copy of each
       tile's valid (a change made after the top's global route, where the
       tiles' late valids started a ready ripple through four columns). A
       load executed in cycle N on column c now reaches ``mem_req_valid`` at
       N + 5 + (3 - c), one cycle later than the specification said, and the
       bench, which subtracts that figure, reported ``first_issue_cycles``
       as 9 where the true figure is 8, at the limit with no margin.
     - medium
     - The specification's latency table and the bench's probe use
       N + 5 + (3 - c).
     - Bench ``test=throughput`` (``first_issue_cycles``)
   * - R14
     - With the same change a tile sends at most one beat every four cycles
       on each port. The specification gave one outstanding access a lane as
       the reason this is enough, but four lanes of one tile running
       back-to-back loads could repeat every 13 cycles and are now held to
       16.
     - low
     - The specification gives the reason that holds: at the required rate
       a tile gets a message about every 20 cycles, and the shared memory
       port already limits the block to 2.5 accesses a message; it states
       the 16-cycle load loop.
     - Bench ``test=throughput`` (message interval); the single-tile load
       loop is not measured by a bench
   * - S1
     - With the locking SIB shut, an attacker shifts chosen values into a
       lane, sets ``test_mode`` to 0 without a reset, lets the lane fetch and
       execute one tenant instruction, then sets ``test_mode`` to 1 and
       unloads its registers.
     - high
     - While the locking SIB is shut, every change of ``test_mode`` resets
       every scanned flip-flop from unscanned logic, and ``scan_en`` is
       ignored until that reset has acted.
     - Bench ``test=scan_guard`` (RTL); netlist simulation with chains (not
       yet run)
   * - S2
     - After BIST on the microcode, a stalled lane resumes on zeroed rows, and
       a message taken after the clear reads a zeroed handler entry before
       the host reloads.
     - high
     - A BIST run on the handler table or microcode clears
       ``tables_valid``; ``msg_in_tready`` stays 0 and lane row fetches wait
       until the host writes it again.
     - Bench ``test=bist``
   * - S3
     - A, B and C share one entry; A and B hold both ways. W1 waits for A,
       then W2 for C. B is released; only the oldest waiter W1 is retried,
       loses, and the mark is cleared, so a new M3 to C takes the free way
       ahead of W2.
     - high
     - Every waiter on a released entry is flagged and retried in arrival
       order; a message waits behind any earlier waiter with the same
       address.
     - Message and pipeline models; bench ``test=locks``
   * - S4
     - One message waits in the queue for a lock when BIST starts. The
       dispatcher stops issuing, so the queue never empties and BIST never
       starts.
     - medium
     - A BIST start stops only message intake; queued messages, woken
       waiters included, are issued until the queue is empty.
     - Bench ``test=bist``
   * - S5
     - A core reset alone clears both neighbor stages and drops the beats
       sent during it, although the bus joins two other blocks and has no
       back-pressure.
     - medium
     - The neighbor stages have no reset and pass data through a core reset.
       Two cycles with ``nbr_in_valid`` at 0 clear an unknown start state.
     - Bench ``test=reset_core``
