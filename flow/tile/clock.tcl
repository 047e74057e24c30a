# Clock wires are estimated on M5, the layer the tree is routed on, in
# place of the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
