set design_name dispatch_top
set clock_period 1111
set block_dir [file dirname [file normalize [info script]]]
set top_build $::env(BUILD)/top

# synthesis
# All three flavours are open to mapping here; the spine logic came out at
# 23% SLVT with them, inside the quarter that the Vt rule allows.
set synth_abc_script abc_speed.script
# The script's buffering step is left out, because the floorplan removes every
# synthesis buffer and repair buffers again on placed wires.
set synth_abc_unbuffered 1
# Fewer than eight registers on one enable keep their multiplexers, since a
# gate then saves too little to pay for its own clock branch.
set synth_gate_min_flops 8
set synth_flavours {L R SL}
set synth_map_arrays 1
set synth_flatten_early 1
# The test controller and the IEEE 1687 network keep their flip-flops off the scan chains by
# name. Flattened before the early optimization, the first stage of the controller's reset
# pipeline merged with two flip-flops that sample the same pin and was scanned under another
# name, so shifting drove the core reset and the code mask from chain 13's data.
set synth_keep_early {test_ctrl* ijtag_network*}

# tile views
# The tile flow's views win. The provisional abstract only serves until they exist.
set tile_views $::env(BUILD)/tile/views
set tile_provisional $top_build/provisional
if {[file exists $tile_views/dispatch_tile.lef]} {
  set tile_lef $tile_views/dispatch_tile.lef
  foreach corner {slow fast typical} {
    set tile_lib($corner) $tile_views/dispatch_tile_$corner.lib
  }
} else {
  set tile_lef $tile_provisional/dispatch_tile_provisional.lef
  foreach corner {slow fast typical} {
    set tile_lib($corner) $tile_provisional/dispatch_tile_provisional_$corner.lib
  }
}

# sram views
# The fakeram models have a typical view only. It is read at every corner and derated in the SDC.
set sram_masters {fakeram7_64x256 fakeram7_256x32 fakeram_256x64}
set sram_libs {}
set macro_lefs {}
foreach master $sram_masters {
  lappend macro_lefs $::env(FLOW_HOME)/platforms/asap7/lef/$master.lef
  lappend sram_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$master.lib
}
lappend macro_lefs $tile_lef
set macro_gds [list $::env(BUILD)/tile/final.gds]
foreach corner {slow fast typical} {
  set macro_libs($corner) [concat $sram_libs [list $tile_lib($corner)]]
}

# constraints
set sdc_files [list [file normalize $block_dir/../../sdc/dispatch_top_func.sdc] [file normalize $block_dir/flow.sdc]]
# scan_en and test_mode are left free, so that shift paths get hold repair with the functional ones.
set flow_free_ports {scan_en test_mode}

# floorplan
set spine_height 225.50
set core_margin_x 0.54
set sram_channel_halo {1.08 0.54}
set pin_strap_clearance 0.6
# The tile rows stand this far from the north and south die edges, a band with no rows and no
# straps below M7. Port nets leave their M7 pins sideways along the edge before they turn down
# M7 over a tile, and with the tiles at the edge those moves met the tiles' obstructions (412 of
# run top-route-20's 641 router violations) or a blockage (1,056 of run top-route-21's 1,132).
set edge_band 2.16
set bump_pitch 50.0
set bump_size 16.0

# drop estimate
set ir_activity 0.3

# scan
# Each top chain runs through a share of the top's flops and then one tile chain. Chain 2t holds
# code and ends in tile t's masked chain 0, so its output reads 0 while code_mask is 1. The
# registers that keep the last table word written or read count as code too, because no reset
# clears them when test_mode changes.
set scan_strip_width 25.0
set scan_chain_count 16
set scan_code_patterns {
  u_fetch_?.rsp_data_q*
  u_fetch_?.load_rdata_q*
  u_msg_dispatch.u_dispatcher.table_rdata*
  u_msg_dispatch.u_dispatcher.s?_start*
  u_msg_dispatch.u_dispatcher.s?_length*
  u_msg_dispatch.u_dispatcher.issue_start*
  u_msg_dispatch.u_dispatcher.issue_length*
  u_msg_dispatch.u_dispatcher.first_fetch_row*
  u_msg_dispatch.u_dispatcher.table_wdata_q*
  u_fetch_?.load_wdata_q*
  u_ctl_axil.write_data*
  u_ctl_axil.op_wdata*
  u_ctl_axil.axil_rdata*
}
set scan_lockup_cell DLLx1_ASAP7_75t_R

# placement
# Signal routing ends on M7. Global routing is given M8 as well, with no capacity, because
# this version of the global router closes the top routing layer over every tile when the
# layer below it is obstructed there: with M7 as the top layer, a single port net from the
# north edge went down the tile on M2 and M3 instead of M7.
set routing_layers_signal M2-M8
set routing_top_layer M7
set routing_layers_clock M4-M7
set place_density 0.62
set place_slew_margin 20
set place_cap_margin 20
set hold_margin 15

# routing
# Every signal layer gives up a quarter of its tracks, as in the spine's first
# global route that sized the spine.
set groute_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25 M8 1.0}
# Margins in percent of the Liberty limits, as in the tile.
set groute_slew_margin 10
set groute_cap_margin 10
# A pass of the detailed router over the whole top takes 15 to 36 minutes at
# ten threads while violations are in the thousands (run top-route-13), and the
# router writes its database only after its last pass. The top stops after seven
# passes, and what is left then stands in the router's report.
set droute_last_iteration 6
set eco_slew_margin 5
set eco_cap_margin 5
