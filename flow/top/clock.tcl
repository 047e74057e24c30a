# Clock wires are estimated on M6, the layer of the trunk along the spine, in place of the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M6

# trunk
# core_clk rises on M7 across tile 5 from the middle of the south edge to a root at the centre
# of the spine, and runs along the spine to one tap a tile column. The tree is built under the
# taps once the tiles' insertion delay is known from their Liberty views.
set clock_root_um {200.0 117.45}
set clock_taps_um {50.0 150.0 250.0 350.0}
