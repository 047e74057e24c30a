top-size-3: the top's own logic brought under the size bar
===========================================================

The size check holds the top's synthesized netlist to 1.5 times the 36,000
planned cells, 54,000 in all. At the start of this pass the top's own logic
synthesized to 119,334 cells, with 19,525 flip-flops. Three causes were read
from the per-module cell counts of the synthesis (``stat`` before
flattening):

- Every register with an enable cost a multiplexer a bit, because the kit
  has no enable flip-flop. The scoreboard, the chain stages' holding entries
  and the skid buffers are almost all enabled registers.
- Each column stage of the memory request and reply chains held three
  113-bit entries a tile (memory) or one 256-bit register a tile (reply),
  plus a two-entry skid buffer, only because a tile sent on a registered
  ready and could not be stalled. These stages held 9,600 flip-flops.
- The kit's scan flip-flop has only an inverted output, so every
  flip-flop-to-flip-flop move costs an inverter. The scoreboard's payload
  falls one entry whenever an older entry leaves, and kept 3,000 inverters
  for it. ABC's own buffering added 4,300 buffers that the floorplan removes
  again.

Fixes, in the order they were made, with the top's synthesized cell count
after each:

.. list-table::
   :header-rows: 1

   * - change
     - top cells
     - flip-flops
     - commit
   * - start of the pass
     - 119,334
     - 19,525
     - ``ac9a65c``
   * - clock gates inferred for every enable of eight or more registers
     - 78,883
     - 19,525
     - ``40e3857``
   * - tiles hold their beat until a registered taken; one register a column
     - 58,740
     - 13,225
     - ``c4dae62``
   * - synthesis without ABC's buffering step
     - 54,533
     - 13,225
     - ``de690b5``
   * - odd scoreboard entries keep their payload inverted
     - 51,996
     - 13,225
     - ``de690b5``

The tile fell from 50,830 to 45,512 cells with the same clock gating and the
new port handshake. A tile now sends at most one memory request and one
reply every three cycles, which is enough because each lane has at most one
memory access outstanding. The bench passes at every step, with
``message_interval_cycles`` 1.957 (it was 1.929) and ``first_issue_cycles``
8.

The mutants on the RTL of commit ``bb56876`` caught 27 of 30 over all
modules and 18 of 20 in control logic.

The sign-off command's size check then passed on the top's netlist with the
tile's new views (``signoff run signoff/dispatch_top.toml --only size``):

.. code-block:: text

   figures: synth_cells=51977
   note: cells inside dispatch_tile are not counted
