# A placed tile with three floorplan faults, for check_floorplan.py --fault. Each one must be
# reported: a fetch pin moved to the north edge, a standard cell pushed out of the core, and
# the chain 0 output no longer masked by code_mask.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_pin -pin_name fetch_req_valid -layer M5 -location [list 30.0 $top] -pin_size {0.048 0.4} -force_to_die_boundary

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation 0 0
    break
  }
}

set net [[$block findBTerm "scan_out\[0\]"] getNet]
while {1} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
foreach iterm [$driver getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
