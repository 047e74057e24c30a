# A placed top with four floorplan faults, for check_floorplan.py --fault. Each one must be
# reported: the queue SRAM turned to face its pins east onto the first microcode copy, a
# message input pin on the north edge, a cell inside the reply SRAM's halo, and chain 3 cut
# at the input of tile 1's chain 1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set queue [$block findInst u_msg_dispatch.u_queue.u_sram.u_macro]
$queue setPlacementStatus PLACED
$queue setOrient MY
$queue setPlacementStatus FIRM

set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_pin -pin_name msg_in_tvalid -layer M7 -location [list 150.0 $top] -pin_size {0.064 0.4} -force_to_die_boundary

set reply [[$block findInst u_egress.u_sram.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$reply xMin] - round(0.5 * $dbu)}] [$reply yMin]
    break
  }
}

[[$block findInst u_tile_1] findITerm {scan_in[1]}] disconnect
