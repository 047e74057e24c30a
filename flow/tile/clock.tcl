# Clock wires are estimated on M5, the layer the tree is routed on, in
# place of the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# tree
# The tree is LVT like the flip-flops, so its delay follows theirs from
# corner to corner. The file is sourced inside open_stage, so the settings
# are declared global.
global cts_root_buffer cts_buffers cts_cluster_size cts_cluster_diameter cts_delay_buffer cts_gate_tolerance
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 12

# gated branches
# BUFx2 in front of a gate's clock pin adds about 21 ps at the slow corner,
# so a branch is delayed when it is early by more than half of that.
set cts_delay_buffer BUFx2_ASAP7_75t_L
set cts_gate_tolerance 10.0
