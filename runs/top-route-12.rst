top-route-12: repair on global route parasitics
===============================================

The route stage of ``top-route-11`` was run again from its clock tree with
``make build/top/route_global.odb THREADS=8`` on commit ``25f81bc``. Its
first global route repeated ``top-route-11`` exactly: 1,491 overflow in 962
gcells, setup -397.0 ps and hold -145.1 ps on the route's parasitics. Under
the 1,000-gcell bound the stage went on to repair on those parasitics, and
was stopped 25 minutes into ``repair_design`` with no progress line printed.

A stack sample of the stopped stage:

.. code-block:: text

   grt::FastRouteCore::getOverflow2Dmaze
   grt::FastRouteCore::run
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::ensureWireParasitic
   rsz::Resizer::resizeToTargetSlew
   rsz::RepairDesign::makeRepeater

Each repeater that the repair inserts reroutes its nets, and with overflow
left the router runs its overflow passes each time. The route stage now
repairs on global route parasitics only when the first route left no
overflow, and the repair after detailed routing takes its place otherwise
(commit ``8f7591b``).

Slew misses
-----------

The route's parasitics put 3,498 pins over the 320 ps limit. Placement had
842, and its ``repair_design`` reported none left, with 844 in its own
report.

.. list-table::
   :header-rows: 1

   * - pins
     - nets
     - cause
   * - 516
     - 2
     - ``read_block`` of the message queue's and the reply queue's SRAM
       wrappers, tied low at the instance: a tie cell drives one INVx2, which
       drives 257 AND gates at 1.2 ns (placement) to 1.56 ns (global route)
   * - 2,982
     - about 1,690
     - placement's buffer trees and long nets: 925 within 10% of the limit,
       709 within 20%, 728 within 40% and 619 beyond

Synthesis kept the hierarchy through mapping and flattened afterwards, so a
constant at an instance's port never reached the module's gates, and no
pass optimizes the mapped netlist. The repair skips a net that is constant
by case analysis, while the slew report lists it. The top now flattens
before mapping, which removed 3,153 cells (48,886 against 52,039), and
placement repairs slew and capacitance with 20% margins (commit
``8f7591b``).

The same commit maps the top's register arrays to flip-flops ahead of
synthesis. Left as memories, the dispatcher's held-lock arrays were widened
into words of 16 lanes, whose flip-flops carried other lanes' names (lane 16
of ``held_bank`` as lane 1), so the RTL comparison failed 87 registers and
four SRAM address inputs. On the new synthesis netlist, loaded without
placement, ``signoff run --only rtl`` proved 13,219 of 13,223 registers'
next states and all 7,565 macro inputs. The other four registers (the
memory response stages' ``lane[2]``, which the four-lane tile never sets)
rest on its 64 random runs of 20,000 cycles, which found no difference.

Not run: detailed routing, extraction and sign-off of this database.
