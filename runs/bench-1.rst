bench-1: first testbench run on the integrated RTL
=================================================

The ten runs of the top-level testbench were built on the first integrated
RTL and four of them failed.

.. code-block:: text

   BENCH FAIL reset_core at 1298.810 ns (cycle 1169): msg_in_tready is 1 while core_rst_n is low
   BENCH FAIL reset_other at 1119.939 ns (cycle 1008): AXI4-Lite ready while  ctl_rst_n is low: awready 1 wready 1 arready 1 (valids 000)
   BENCH FAIL bist at 73100.468 ns (cycle 65797): not idle after 30000 cycles: STATUS 00000019, 8 messages still owe replies
   BENCH FAIL virus at 16488.352 ns (cycle 14841): lanes issued 0.894 instructions a cycle, expected one

Diagnosis and fixes:

- Ready outputs come from registers whose reset passes a two-stage pipeline,
  so they stayed 1 for two cycles after the reset pin fell, and a beat taken
  then was lost. ``msg_in_tready`` and the AXI4-Lite readies are now gated by
  the reset pins, ``mem_rsp_ready`` is the pin itself, and the AXI4-Lite
  readies rise again only at a ``ctl_clk`` edge, because a release at the
  mid-period ``core_clk`` edge let the slave take a read that the master had
  not seen as taken (a phantom read, found as a write answered on the read
  channel after all three resets together).
- After BIST on the microcode, the fetch units served lane requests before
  ``tables_valid`` fell, so eight waiting lanes ran the zeroed rows. Lane
  requests now also wait from the end of a run until ``fetch_hold`` rises.
- The virus issue rate was taken over an interval in which not every lane
  was looping yet. The lanes' issue rate cannot be seen at the ports, so the
  run now counts the instructions that all lanes execute up to
  ``EXEC_LIMIT`` and divides by the cycles they took: 0.997 instructions a
  cycle with BIST running, 0.991 without.

.. list-table::
   :header-rows: 1

   * - run
     - bench-1
     - bench-4
   * - throughput
     - pass
     - pass (1.922 cycles, 8 cycles)
   * - virus
     - fail
     - pass
   * - locks, memory, tables, scan_guard
     - pass
     - pass
   * - reset_core, reset_other, lsib
     - fail
     - pass
   * - bist
     - fail
     - pass

Not run in either: gate-level simulation, coverage, the four-state reset
check and the scan shift simulation.
