Protocol models
===============

The lock protocol of the dispatcher is checked by two Murphi models in
``model/murphi``, run by ``make model`` with rumur. Both use one lock bank
with one index, two ways, three addresses A, B and C that map to that index
with different tags, and lanes as a resource that is reserved and returned.
Every handler takes the lock and then reads, increments and writes a counter
of its address, so a lost update shows in the counter.

``message.m`` is the message protocol with atomic steps. Messages arrive in
order, the dispatcher compares and grants in one step, and issues, ends and
releases travel as messages between the dispatcher and the lanes. A message
that its receiver does not expect in its state is an assertion failure
(an issue to a busy lane, a release from a lane that holds no lock).

``pipeline.m`` is the dispatch pipeline cycle by cycle, with one rule for a
clock cycle whose parameters are the inputs of that cycle: an arrival and its
address, which pending release is handled, and which lanes take a handler
step. It contains the scoreboard in arrival order, the dispatch cadence and
choice, the lane reservation in cycle 2, the bank read in cycle 2 with the
same-address search, the compare-and-forward in cycle 3 against the
registered read and the last grant, the held-lock registers, the grant write
in cycle 4, the single bank port with reads first and the held write, and the
release with its flags. Fields of idle pipeline stages are undefined.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - run
     - model
     - lanes
     - messages
     - start
   * - ``message``
     - message
     - 3
     - 5
     - empty
   * - ``pipeline``
     - pipeline
     - 2
     - 3
     - empty
   * - ``pipeline_full``
     - pipeline
     - 3
     - 5
     - messages 1 and 2 hold A (way 0, lane 0) and B (way 1, lane 1)
   * - ``pipeline_large``
     - pipeline
     - 3
     - 5
     - empty

Two lanes and three messages are the smallest size at which two messages
collide on one address while a third waits. The case of three addresses on a
full entry needs two holders, two waiters and a later message, and a third
lane for the waiters to compare on, so ``pipeline_full`` starts with both
ways held. Addresses are chosen at each arrival, so every mix of A, B and C
is explored.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - no two lanes hold one address or one way, and every held way names
       its owner lane and tag in the latest entry (grant write in flight,
       held write or SRAM)
   * - data
     - a grant write keeps every way whose owner holds it, and when all
       messages have finished each counter equals the number of messages to
       its address
   * - order
     - at a grant no older message to the same address is still waiting
   * - lanes
     - a lane is free for the reservation in cycle 2, and the lane of a
       grant is reserved
   * - deadlock
     - rumur ``liveness``: from every reachable state a state with all
       messages finished is reachable (the message model also fails on a
       stuck state)

Fault switches are constants at the top of each file, 0 being the specified
design. ``REACH`` turns one reachability point into an assertion, which must
fail, so that the pipeline model is known to reach the forwarded compare,
the held write, a release in the cycle of a losing compare, a grant that
passes an older waiter, a full entry and a wait caused only by the
same-address search.

.. list-table::
   :header-rows: 1

   * - fault
     - model
     - change from the specification
   * - 1
     - both
     - a release flags only the oldest waiter and marks the entry until that
       waiter has compared, and a new message waits only on a marked entry
   * - 2
     - message
     - a release writes the entry from the lane's copy taken at its grant,
       and a valid way counts as held
   * - 2
     - pipeline
     - a release does not flag the message whose compare is in progress
   * - 3
     - pipeline
     - as fault 2 of the message model
   * - 4
     - pipeline
     - as fault 1, with the mark tested in cycle 2
   * - 5
     - pipeline
     - the compare uses the registered read without the in-flight update

Results
-------

Measured with ``--threads 4`` on the shared build machine. The whole script,
with generation and compilation, took 2 minutes 50 seconds to 3 minutes 13
seconds over two runs. Failing runs stop at the first error found by one of
four threads, so their state counts vary from run to run.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - seconds
   * - ``message``
     - pass
     - 185,665
     - 2
   * - ``message`` fault 1
     - order fails
     - 9,411
     - 0
   * - ``message`` fault 2
     - ownership fails
     - 405
     - 0
   * - ``pipeline``
     - pass
     - 4,330
     - 0
   * - ``pipeline`` faults 2, 3, 4, 5
     - liveness, ownership, order, data fail
     - under 5,000
     - 0
   * - ``pipeline_full``
     - pass
     - 86,403
     - 9
   * - ``pipeline_full`` faults 1 to 5
     - each fails as at the small size, fault 1 on order
     - under 100,000
     - 11 at most
   * - ``pipeline_large``
     - pass
     - 973,324
     - 89 to 107

Fault 1 passes at the small size, because it needs two holders and two
waiters. Only the oldest waiter flagged, with the same-address search kept,
passes both models. It delays a waiter for another address but loses no
wake-up, so the order rests on the search.

Rules the models fix
--------------------

The specification leaves these points open. The models assume them, and the
dispatcher must follow them.

#. The held-lock register of the granted lane is written at the end of
   cycle 3 (cycle 4 at the latest), before the next compare.
#. The compare reads the held-lock registers as registered, so a release
   handled in the cycle of a compare is not seen by it.
#. A release flags the message in cycle 3 on its bank and index, new or
   retried, and that message becomes a flagged waiter if it loses.
#. A retried waiter's flag is cleared when its retry starts (cycle 1). Only
   a release in its cycle 3 sets it again, because releases in its cycles 1
   and 2 are seen through the held-lock registers.
#. The same-address search counts every waiting or flagged entry older than
   the message with the same bank, index and tag. It uses the scoreboard
   state and no release flag or entry mark. A loser of cycle 3 is in the
   waiting state in the next cycle, which is the next message's cycle 2.
#. The compare uses the last grant in place of the registered read when that
   grant's write was issued in the cycle of the bank read. The held write is
   then written in the next cycle. With a start every second cycle a held
   write never meets a second access.
#. The dispatch start needs a free lane in the registered lane state. A loser
   returns its lane at the end of cycle 3 and a released lane is free from
   the next cycle. Nothing else reserves a lane between cycles 1 and 2.
#. Pending releases may be handled in any order, one a cycle.

A message that waits because both ways are held can be passed by a new
message to another address of the entry, when that message compares after a
release and before the waiter's retry. This is allowed by the order rules,
but such a waiter has no bound on its wait under sustained traffic.

Counterexamples
---------------

Each case below is the trace of a fault variant and is a testbench case
against the specified design. Cycles count from the first dispatch start.
The models let a handler end a few cycles after its grant, so a testbench
times the holder's end to put its release in the named cycle.

Fault 1, three addresses on a full entry. Lane 0 holds A (way 0) and lane 1
holds B (way 1). W1 to A compares and waits. W2 to C compares and waits on
the full entry. B is released. With fault 1 only W1 is flagged. W1 retries
and loses because A is held, and the mark is cleared. M3 to C arrives,
finds C free, way 1 free and no mark, and is granted while W2 waits. The
specified design flags W1 and W2, retries W2 after W1 and grants it way 1,
and M3 waits behind W2. A timed form with a third lane free:

.. list-table::
   :header-rows: 1

   * - cycle
     - specified design
   * - 0, 2
     - W1 starts, compares and waits (A held)
   * - 3, 5
     - W2 starts, compares and waits (entry full)
   * - 6
     - B released, W1 and W2 flagged
   * - 7, 9
     - W1 retries and loses, flag cleared
   * - 9, 11
     - W2 retries and is granted way 1
   * - 11, 13
     - M3 to C starts and waits behind W2

Fault 2, a release in the cycle of a retried compare.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0, 2
     - M1 to C starts and is granted way 0 on lane 0
   * - 2, 4
     - M2 to C starts and waits
   * - 5, 7
     - M3 to A starts and is granted way 1 on lane 1
   * - 10
     - lane 1 released, M2 flagged
   * - 11
     - M2 retry starts
   * - 13
     - M2 compares and lane 0 (C) is released in the same cycle, M2 loses
   * - 14, 16
     - specified design: M2 is flagged, retries and is granted. With fault 2
       M2 is never retried, since no lock is left to release.

Fault 3, a release that writes a stale copy.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0, 2
     - M1 to B starts and is granted way 0 on lane 0
   * - 2, 4
     - M2 to A starts and is granted way 1 on lane 1
   * - 5
     - lane 0 released. With fault 3 it writes its copy with way 0 cleared,
       which also clears way 1 while lane 1 holds A.
   * - later
     - a message to A must wait until lane 1 ends. With fault 3 it is
       granted on a second lane.

Fault 4, a release in cycle 2 of a new message.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0, 2
     - M1 to B starts and is granted on lane 0
   * - 2, 4
     - M2 to B starts and waits
   * - 5
     - M3 to B starts
   * - 6
     - lane 0 released in M3's cycle 2
   * - 7
     - specified design: M3 waits behind M2. With fault 4 M3 is granted
       ahead of M2.

Fault 5, back-to-back dispatch. M1 to B starts in cycle 0 and is granted way
0 on lane 0 in cycle 2. M2 to C starts in cycle 2. In cycle 3 M1's grant
write meets M2's bank read and is held. In cycle 4 M2 must compare against
the forwarded entry and take way 1. With fault 5 it takes way 0 and its
grant write drops B while lane 0 holds it.

What the models leave out
-------------------------

Only one bank and one index are modelled, so a release never meets waiters
on another entry, and the tag compare is exact. Handlers without a lock,
invalid handler entries, the handler-table read, the queue SRAM and issue
after cycle 4 are left out. A lane's handler time is free, so a handler can
end sooner than the 8 cycles to first instruction. Memory ordering of the
counter update is taken as atomic under the lock. The lock-table clear,
BIST, reset and the round-robin over tiles (one tile) are not modelled.
Liveness is checked for a finite number of messages, so it shows no lost
wake-up but says nothing about starvation under sustained traffic.
