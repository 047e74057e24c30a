Interface
=========

The active-message dispatch unit (``dispatch_top``) is seen from outside
through seven interfaces: the message input, the reply output, the NIC memory
port, the neighbor bus, the AXI4-Lite control port, the IEEE 1687 client
port and the scan port. All functional ports except AXI4-Lite and IEEE 1687
are on ``core_clk``. Every signal is sampled and driven on the rising edge of
its clock. Resets are active low and synchronous to their own clock.

Throughout this document a *cycle* is a ``core_clk`` cycle unless another
clock is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``core_clk``
     - 1
     - in
     - main clock, 900 MHz (1.111 ns)
   * - ``ctl_clk``
     - 1
     - in
     - AXI4-Lite clock, ``core_clk`` divided by two outside the block,
       rising edges aligned with ``core_clk``
   * - ``tck``
     - 1
     - in
     - IEEE 1687 clock, 50 MHz, asynchronous to the others
   * - ``core_rst_n``
     - 1
     - in
     - reset of the ``core_clk`` domain, synchronous to ``core_clk``
   * - ``ctl_rst_n``
     - 1
     - in
     - reset of the ``ctl_clk`` domain, synchronous to ``ctl_clk``
   * - ``tck_rst_n``
     - 1
     - in
     - reset of the IEEE 1687 network, synchronous to ``tck``
   * - ``lock_key``
     - 64
     - in
     - key of the locking segment insertion bit, static while the block
       runs (tied or fused at chip level)

Minimum reset lengths are given in the specification, section *Resets*. A
reset shorter than its minimum has no defined outcome.

Message input (AXI4-Stream, west edge)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``msg_in_tdata``
     - 256
     - in
     - message
   * - ``msg_in_tvalid``
     - 1
     - in
     - beat valid
   * - ``msg_in_tready``
     - 1
     - out
     - the block can take a beat; driven from a register
   * - ``msg_in_tlast``
     - 1
     - in
     - must be 1 on every beat

A message is one beat. A beat is transferred in a cycle in which both
``msg_in_tvalid`` and ``msg_in_tready`` are 1. A beat with ``msg_in_tlast``
at 0 is taken and discarded, and counts in ``DROP_COUNT``.

``msg_in_tready`` is 1 only while all of the following hold: ``core_rst_n``
was high at the last ``core_clk`` edge, the start-up window after the last core reset has ended (memory
drain and lock-table clear), ``CONTROL.enable`` and ``CONTROL.tables_valid``
are 1, no memory BIST run is requested or in progress and the post-BIST clear
has ended, and the message queue has a free entry.

Message layout. The four 64-bit words of ``msg_in_tdata`` are ``w0`` (bits
63:0) to ``w3`` (bits 255:192). All 256 bits are handed to the handler in
registers ``r0`` to ``r3``.

.. list-table::
   :header-rows: 1

   * - field
     - bits of ``w0``
     - description
   * - handler
     - 7:0
     - index into the handler table
   * - (software)
     - 15:8
     - not interpreted
   * - lock address
     - 49:16
     - 34-bit address whose lock the handler takes when its entry asks for
       a lock
   * - (software)
     - 63:50
     - not interpreted

Reply output (AXI4-Stream, east edge)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``reply_out_tdata``
     - 256
     - out
     - reply, from the handler's ``REPLY`` instruction
   * - ``reply_out_tvalid``
     - 1
     - out
     - beat valid, driven from a register
   * - ``reply_out_tready``
     - 1
     - in
     - receiver can take the beat
   * - ``reply_out_tlast``
     - 1
     - out
     - always 1 with ``reply_out_tvalid``

Every reply is one beat. ``reply_out_tdata`` holds four lane registers, the
lowest-numbered in bits 63:0. Once ``reply_out_tvalid`` is 1 it stays 1, with
the data unchanged, until the beat is taken, unless ``core_rst_n`` falls.
Replies of one lane leave in program order. Replies of different lanes may
leave in any order.

NIC memory port (valid/ready, north edge)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``mem_req_valid``
     - 1
     - out
     - request valid, from a register
   * - ``mem_req_ready``
     - 1
     - in
     - NIC memory takes the request
   * - ``mem_req_write``
     - 1
     - out
     - 1 for a store, 0 for a load
   * - ``mem_req_addr``
     - 48
     - out
     - byte address, bits 2:0 always 0
   * - ``mem_req_wdata``
     - 128
     - out
     - store data; the 64-bit value is on both halves
   * - ``mem_req_wstrb``
     - 16
     - out
     - byte enables: bits 7:0 when ``mem_req_addr[3]`` is 0, bits 15:8
       when it is 1; 0 for a load
   * - ``mem_req_tag``
     - 8
     - out
     - requester: ``{2'b00, tile[2:0], lane[2:0]}``
   * - ``mem_rsp_valid``
     - 1
     - in
     - response valid
   * - ``mem_rsp_ready``
     - 1
     - out
     - the block takes the response, from a register
   * - ``mem_rsp_data``
     - 128
     - in
     - load data (16 aligned bytes); ignored for a store
   * - ``mem_rsp_tag``
     - 8
     - in
     - tag of the request that this response answers

A request or response moves in a cycle in which its valid and ready are both
1. Once ``mem_req_valid`` is 1 the request is held unchanged until it is
taken, unless ``core_rst_n`` falls.

NIC memory must meet these rules, on which the block's ordering depends:

- Every request, load or store, gets exactly one response, with its tag.
- A response comes at most 256 cycles after its request was taken.
- Requests to one address complete in the order in which they were taken.
  Responses to different addresses may come in any order.

Each lane has at most one request outstanding, so a tag is never reused
before its response. A response whose tag names no waiting lane is taken and
discarded. ``mem_rsp_ready`` is the value of ``core_rst_n`` at the last
``core_clk`` edge, so it is 0 from the first edge that samples
``core_rst_n`` low until the first edge after it rises. A response taken at
that first edge is discarded. For 256 cycles after ``core_rst_n`` rises,
``mem_req_valid`` stays 0 and every response is discarded (the drain
window), each one taken from the second of those cycles on, so that a
response to a request made before the reset can never reach a new handler.

Neighbor bus (west in, east out)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``nbr_in_data``
     - 512
     - in
     - host-to-packet-buffer payload, west edge
   * - ``nbr_in_valid``
     - 1
     - in
     - payload valid
   * - ``nbr_out_data``
     - 512
     - out
     - the same payload, east edge
   * - ``nbr_out_valid``
     - 1
     - out
     - payload valid

The bus has no back-pressure. ``nbr_out_data`` and ``nbr_out_valid`` equal
``nbr_in_data`` and ``nbr_in_valid`` two cycles earlier. The two stages have
no reset, so that a core reset of the dispatch unit never drops a beat that
other blocks are exchanging: the bus passes data during ``core_rst_n`` and
during every test mode except scan shift. After power-up, two cycles with
``nbr_in_valid`` at 0 clear ``nbr_out_valid``.

AXI4-Lite control port (south edge, ``ctl_clk``)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``axil_awaddr``, ``axil_araddr``
     - 16
     - in
   * - ``axil_awvalid``, ``axil_wvalid``, ``axil_arvalid``, ``axil_bready``,
       ``axil_rready``
     - 1
     - in
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``,
       ``axil_rvalid``
     - 1
     - out
   * - ``axil_wdata``
     - 32
     - in
   * - ``axil_wstrb``
     - 4
     - in
   * - ``axil_rdata``
     - 32
     - out
   * - ``axil_bresp``, ``axil_rresp``
     - 2
     - out

The port follows AXI4-Lite with 32-bit data. It serves one transaction at a
time. When a write (both address and data taken) and a read are waiting in
the same cycle, the write is served first. Writes take effect as whole 32-bit
words; ``axil_wstrb`` must be ``4'hf``, and a write with any other strobe is
answered SLVERR at once, also during a core reset, and changes nothing. An
address that is not in the map, or not a multiple of four, is answered
SLVERR; a read of it returns 0. A write to a read-only register is answered
OKAY and changes nothing. All ready signals are 0 from the first ``ctl_clk``
edge that samples ``ctl_rst_n`` low until the reset ends, and from the first
``ctl_clk`` edge that samples ``core_rst_n`` low until the core reset has
ended. A transfer taken at the first edge of a ``ctl_rst_n`` ends without a
response, and one taken at the first edge of a core reset waits and is
served after the core reset, unless it is a write refused for its strobe.

A register access is carried out in the ``core_clk`` domain, so a register
is answered three ``ctl_clk`` cycles after its transfer is taken, and a
table word five or six, or seven for a microcode write while messages are
dispatched. A ``ctl_rst_n`` alone ends any transaction in
progress without a response; the access itself may or may not take effect.
A ``core_rst_n`` while a transaction is waiting performs the access after
the core reset instead; every access is idempotent, so the outcome is as if
it was done once.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x414D4455``
     - identifies the block
   * - ``0x0004``
     - ``CONFIG``
     - RO
     - see text
     - bits 3:0 lanes per tile, bits 7:4 tiles (8), bits 15:8 queue
       entries (64); bits 31:16 read 0
   * - ``0x0008``
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``: take messages; bit 1 ``tables_valid``: the host
       has loaded the handler table and microcode (at 0, intake and lane
       row fetches stop, and queued messages are still issued and fetch
       their first row)
   * - ``0x000C``
     - ``STATUS``
     - RO
     - see text
     - bit 0 ``accepting`` (the condition of ``msg_in_tready`` less the
       queue-full term); bit 1 ``init_busy`` (drain window or lock-table
       clear); bit 2 ``bist_active`` (BIST requested, draining, running or
       clearing); bit 3 ``tables_valid``; bit 4 ``idle`` (queue empty, no
       lane busy); bit 5 ``reload_needed`` (a BIST run has overwritten the
       handler table or microcode since the last write of
       ``tables_valid``)
   * - ``0x0010``
     - ``EXEC_LIMIT``
     - RW
     - 1024
     - bits 15:0, most instructions a handler may execute; running
       handlers obey the current value, so a handler that has already
       executed as many as a new, lower value ends at once
   * - ``0x0020``
     - ``MSG_COUNT``
     - RO
     - 0
     - messages taken (wraps)
   * - ``0x0024``
     - ``ISSUE_COUNT``
     - RO
     - 0
     - messages issued to a lane
   * - ``0x0028``
     - ``REPLY_COUNT``
     - RO
     - 0
     - replies taken at ``reply_out``
   * - ``0x002C``
     - ``ERROR_COUNT``
     - RO
     - 0
     - handlers ended with an error
   * - ``0x0030``
     - ``DROP_COUNT``
     - RO
     - 0
     - messages discarded (``tlast`` at 0, or invalid handler entry)
   * - ``0x0034``
     - ``WAIT_COUNT``
     - RO
     - 0
     - lock compares that ended in a wait
   * - ``0x0400`` to ``0x07FC``
     - ``HANDLER[0..255]``
     - RW
     - not reset
     - handler table, one entry a word
   * - ``0x0800`` to ``0x0FFC``
     - ``UCODE[0..511]``
     - RW
     - not reset
     - microcode, one instruction a word; a write goes to all four copies

Every RW register reads back what was last written in its fields, and its
other bits read 0. All registers on this
page are in the ``core_clk`` domain and are cleared by ``core_rst_n``, except
the tables, which keep their contents through every reset. A BIST run on the
handler table or a microcode copy leaves it all zero.

Writing ``CONTROL`` with ``tables_valid`` at 1 clears ``reload_needed``.

Handler table entry
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 8:0
     - ``start``
     - microcode address of the first instruction
   * - 18:9
     - ``length``
     - instructions in the handler, 1 to 512
   * - 19
     - ``lock``
     - 1: take the lock on the message's lock address before issue
   * - 30:20
     - (zero)
     - read back as written
   * - 31
     - ``valid``
     - 0: a message naming this entry is discarded and counted in
       ``DROP_COUNT``

An entry with ``valid`` at 1 and ``length`` at 0 is treated as invalid.

Table loading during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table write is ordered with message dispatch as follows. A message whose
handler-table read comes after the write's completion (the ``bvalid``) uses
the new entry. A microcode write completes word by word in all four copies
before ``bvalid``. A lane that fetches a row while the row is being written
gets, in each 32-bit word, either the old or the new instruction; which one
is free. The host must therefore change a handler's code only while no
message for that handler is queued or running, or accept that order is free.

Lane instruction set
--------------------

A lane holds eight 64-bit registers ``r0`` to ``r7``, a 9-bit program counter
and an eight-instruction buffer. At issue ``r0`` to ``r3`` take the message
words ``w0`` to ``w3``, ``r4`` to ``r7`` are cleared and the program counter
is the entry's ``start``. Instructions are 32 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:26
     - ``op``
   * - 25:23
     - ``rd``
   * - 22:20
     - ``rs1``
   * - 19:17
     - ``rs2``
   * - 16:0
     - ``imm``, sign-extended to 64 bits (``simm``)

.. list-table::
   :header-rows: 1

   * - op
     - mnemonic
     - operation
   * - ``0x00``
     - ``END``
     - end of handler; ``imm[0]`` at 1 reports an error
   * - ``0x01``
     - ``ADD``
     - ``rd = rs1 + rs2``
   * - ``0x02``
     - ``SUB``
     - ``rd = rs1 - rs2``
   * - ``0x03``
     - ``AND``
     - ``rd = rs1 & rs2``
   * - ``0x04``
     - ``OR``
     - ``rd = rs1 | rs2``
   * - ``0x05``
     - ``XOR``
     - ``rd = rs1 ^ rs2``
   * - ``0x06``
     - ``SLL``
     - ``rd = rs1 << rs2[5:0]``
   * - ``0x07``
     - ``SRL``
     - ``rd = rs1 >> rs2[5:0]`` (logical)
   * - ``0x08``
     - ``SRA``
     - ``rd = rs1 >>> rs2[5:0]`` (arithmetic)
   * - ``0x09``
     - ``SLT``
     - ``rd = (rs1 < rs2)`` signed, 1 or 0
   * - ``0x0A``
     - ``SLTU``
     - ``rd = (rs1 < rs2)`` unsigned, 1 or 0
   * - ``0x0B``
     - ``ADDI``
     - ``rd = rs1 + simm``
   * - ``0x0C``
     - ``ANDI``
     - ``rd = rs1 & simm``
   * - ``0x0D``
     - ``ORI``
     - ``rd = rs1 | simm``
   * - ``0x0E``
     - ``XORI``
     - ``rd = rs1 ^ simm``
   * - ``0x0F``
     - ``SLLI``
     - ``rd = rs1 << imm[5:0]``
   * - ``0x10``
     - ``SRLI``
     - ``rd = rs1 >> imm[5:0]``
   * - ``0x11``
     - ``SRAI``
     - ``rd = rs1 >>> imm[5:0]``
   * - ``0x12``
     - ``SHORI``
     - ``rd = (rs1 << 16) | imm[15:0]``, to build constants
   * - ``0x18``
     - ``BEQ``
     - if ``rs1 == rs2``: ``pc = pc + simm``
   * - ``0x19``
     - ``BNE``
     - if ``rs1 != rs2``: ``pc = pc + simm``
   * - ``0x1A``
     - ``BLT``
     - if ``rs1 < rs2`` (signed): ``pc = pc + simm``
   * - ``0x1B``
     - ``JMP``
     - ``pc = pc + simm``
   * - ``0x20``
     - ``LD``
     - ``rd = mem64[rs1 + simm]``
   * - ``0x21``
     - ``ST``
     - ``mem64[rs1 + simm] = rs2``
   * - ``0x28``
     - ``REPLY``
     - send ``{r(b+3), r(b+2), r(b+1), r(b)}`` with ``b = rs1 & 4``

Program counter arithmetic is modulo 512, and the ``pc`` to which a branch
or ``JMP`` adds ``simm`` is the address of that instruction. For ``LD`` and
``ST`` the address is bits 47:0 of the sum with bits 2:0 cleared. Register
``r0`` is an ordinary register.

A handler ends with an error, and its lane is freed, when it executes an
opcode that is not in the table, when an instruction would execute at an
address outside ``start`` to ``start + length - 1`` (modulo 512), or when it
has executed ``EXEC_LIMIT`` instructions without reaching ``END``. An ``END``
also waits until the lane's outstanding memory request has its response, so
a lock is released only after the handler's stores have completed.

Timing of a lane. Without stalls a lane executes one instruction a cycle,
``JMP`` included. A taken conditional branch costs one cycle. An instruction
in another row of eight (``pc[8:3]``) than the buffered one waits for a row
fetch of about five cycles. ``LD`` stalls the lane until the response; ``ST``
does not, but the next ``LD``, ``ST`` or ``END`` waits for the store's
response. ``REPLY`` stalls until the tile takes the reply.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two messages to one lock address
     - granted in arrival order; the second runs only after the first's
       handler has ended
   * - two addresses in one lock entry
     - both are held at once, one in each way; a message to a third address
       of that entry waits until a way is released; every waiter on the
       entry is then compared again in arrival order, so the oldest waiter
       that can take the free way gets it; a new message to another address
       of the entry may still take a way that no waiter could use, so a
       waiter on a full entry has no bound on its wait under sustained
       traffic to other addresses of the entry
   * - messages to different addresses
     - order is free; a message may pass an earlier one that waits
   * - a release in the cycle of a compare
     - the compare sees the lock as held; the message waits and is compared
       again, ahead of every later message to that address
   * - no free lane
     - the message waits in the queue; messages are issued in arrival
       order among those that can run
   * - memory responses out of order
     - each reaches its lane by tag; order is free
   * - two lanes' stores to one address
     - completed in the order in which ``mem_req`` took them; a lock keeps
       handlers on one address in message order
   * - a table write during traffic
     - see *Table loading during traffic*
   * - a BIST start during traffic
     - no new message is taken; queued messages are issued until the queue
       is empty; the engines start once the queue and reply queue are empty
       and no lock is held; lanes keep running and stall at any access to a
       memory under test
   * - end of a BIST run
     - lock tables and queues are cleared, then ``msg_in_tready`` may rise;
       after a run on the handler table or microcode it stays 0, and lane
       row fetches wait, until the host writes ``tables_valid``, which is
       cleared (and ``reload_needed`` set) when the clear starts, once every
       run bit is 0 and no engine is busy
   * - ``core_rst_n`` during traffic
     - queued messages, running handlers, held locks, waiting replies and
       outstanding memory requests are lost; see *Resets* in the
       specification
   * - ``ctl_rst_n`` during traffic
     - message traffic goes on; a register access in progress ends without
       a response
   * - ``tck_rst_n`` during a BIST run
     - the run stops as if its run bits were cleared; the trap keeps its
       state

IEEE 1687 client port (south edge, ``tck``)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``ijtag_select``
     - 1
     - in
     - the network is on the selected data register path
   * - ``ijtag_capture``
     - 1
     - in
     - Capture-DR state
   * - ``ijtag_shift``
     - 1
     - in
     - Shift-DR state
   * - ``ijtag_update``
     - 1
     - in
     - Update-DR state
   * - ``ijtag_si``
     - 1
     - in
     - scan data in
   * - ``ijtag_so``
     - 1
     - out
     - scan data out, from a register

On a rising edge of ``tck`` with ``ijtag_select`` at 1, the network captures
when ``ijtag_capture`` is 1, shifts one bit from ``ijtag_si`` toward
``ijtag_so`` when ``ijtag_shift`` is 1, and updates when ``ijtag_update`` is
1. The path from ``ijtag_si`` to ``ijtag_so``, first bit in first:

.. list-table::
   :header-rows: 1

   * - element
     - bits
     - present
   * - trap bit
     - 1
     - always
   * - SIB of the open segment
     - 1
     - always
   * - key register
     - 64
     - while the SIB is open
   * - BIST registers of the message queue, reply queue and lock banks 0 to 3
     - 6 x 16
     - while the SIB is open
   * - locking SIB of the code segment
     - 1
     - always
   * - BIST registers of the handler table and microcode copies 0 to 3
     - 5 x 16
     - while the locking SIB is open

A segment opens or closes at the update after its bit was shifted in, so
that the path changes from the next capture on. The first bit shifted out
after capture is the last element's last bit.

BIST register (16 bits, bit 0 nearest ``ijtag_so``): bit 0 ``run`` and bit 1
``continuous`` are written at update; at capture bit 2 ``busy``, bit 3
``done``, bit 4 ``fail`` and bits 15:8 ``fail_address`` are loaded, and
bits 1:0 are loaded with their update values. The four status fields of
one capture always come from one state of the engine, so ``done`` is never
seen without the ``fail`` and ``fail_address`` of its pass. A change at the
engine is seen by captures from the seventh rising edge of ``tck`` after
it at the latest.

Key register (64 bits, bit 0 nearest ``ijtag_so``). It is cleared at every
capture and every update, so the key counts only in the scan whose update
writes the locking SIB bit. Such an update with the SIB shut is an attempt
without the key.

Locking SIB. At an update with its bit at 1, the locking SIB opens only if the
key register holds ``lock_key`` and the trap has not sprung. The trap springs
at an update that writes 1 into the trap bit, or 1 into the locking SIB bit
while the key register differs from ``lock_key``. Once sprung, the locking
SIB is shut and stays shut, and only ``core_rst_n`` clears the trap:
``tck_rst_n``, ``ctl_rst_n`` and scan shift leave it as it is. The clear
acts through a synchronizer on ``tck``, so ``core_rst_n`` must stay low over
at least three rising edges of ``tck``. A wrong guess of the key costs an
attacker a scan of about 110 bits and a core reset, about 2.2 us at 50 MHz,
and finding a 64-bit key takes 2^63 guesses on average, about 640,000
years.

Scan port (south edge)
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``test_mode``
     - 1
     - in
     - 1 in every scan mode
   * - ``scan_en``
     - 1
     - in
     - 1 to shift
   * - ``scan_in``
     - 16
     - in
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - chain outputs

Scan chains are clocked by ``core_clk`` and ``ctl_clk`` (10 ns in shift).
While the locking SIB is shut, scan cannot reveal table or microcode
contents: the handler table and microcode are not read while ``test_mode``
is 1, but for the row that a microcode write already under way reads for
its merge; flip-flops that hold code sit on chains whose ``scan_out`` is forced to
0 and whose outputs are forced to 0; and every change of ``test_mode`` resets
every scanned flip-flop before shifting or functional operation resumes
(``scan_en`` is ignored for 16 cycles after the change). The forced reset
acts as ``core_rst_n`` and ``ctl_rst_n`` together but keeps the trap, and
the start-up window (memory drain and lock-table clear) follows it. A
microcode write reads its row before writing it, so while ``test_mode`` is 1
with the locking SIB shut it is answered SLVERR, in a register's time, and
changes nothing; one that the locking SIB's shutting meets is either refused
so or done in all four copies and answered OKAY, in its usual time.

A scan shift moves chain bits through the registers that drive the ports, so
outputs, readies and valids are undefined from the first shift until the
forced reset after ``test_mode`` returns to 0 has ended. The testbench
ignores them over that window and 40 cycles beyond the change.
