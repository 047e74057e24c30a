source [file dirname [info script]]/../lib/stage.tcl
open_stage $out_dir/floorplan.odb
source [file dirname [info script]]/scan.tcl

# The timing-driven repair inside global placement stopped on the scan enable's net (RSZ-2008,
# wire step options empty) on one floorplan. The placement stage's repair buffers that net.
set_dont_touch [get_nets scan_en_internal]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en_internal]

# scan chains
# Flops are taken in west-to-east strips. Code flops go only on the even chains, which end in a
# tile's masked chain 0. The ctl_clk flops open chain 9 and hand over to core_clk through a
# lockup latch.
set block [ord::get_db_block]
set code {}
set control {}
set other {}
foreach inst [scan_order [scan_flops] $scan_strip_width] {
  set name [string map {\\ {}} [$inst getName]]
  set matched 0
  foreach pattern $scan_code_patterns {
    if {[string match $pattern $name]} {
      set matched 1
      break
    }
  }
  if {$matched} {
    lappend code $inst
  } elseif {[clock_root [$inst findITerm CLK]] eq "ctl_clk"} {
    lappend control $inst
  } else {
    lappend other $inst
  }
}
set total [expr {[llength $code] + [llength $control] + [llength $other]}]

# The tile's own chain lengths come from its scan report. The top's flops raise every chain
# to one level, the shorter tile chain getting more of them.
set tile_lengths {0 0}
set tile_report $::env(BUILD)/tile/reports/scan.rpt
if {[file exists $tile_report]} {
  set stream [open $tile_report]
  foreach line [split [string trim [read $stream]] \n] {
    regexp {scan_in\[(\d)\]} [lindex $line 0] -> index
    lset tile_lengths $index [lindex $line end]
  }
  close $stream
}
set level 0
while {1} {
  set filled 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    incr filled [expr {max(0, $level - [lindex $tile_lengths [expr {$chain % 2}]])}]
  }
  if {$filled >= $total} {
    break
  }
  incr level 10
}
set shares {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend shares [expr {max(0, $level - [lindex $tile_lengths [expr {$chain % 2}]])}]
}
set code_share [expr {int(ceil(double([llength $code]) / ($scan_chain_count / 2)))}]

# a tie or driver left with nothing to drive goes with its net
proc drop_stub {net} {
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    if {[$driver isOutputSignal]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

proc chain_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set tile [expr {$chain / 2}]
  set tile_chain [expr {$chain % 2}]
  set members {}
  if {$tile_chain == 0} {
    set members [lrange $code 0 [expr {$code_share - 1}]]
    set code [lrange $code $code_share end]
  }
  if {$chain == 9} {
    set members [concat $control $members]
  }
  set room [expr {$chain == $scan_chain_count - 1 ? [llength $other] : max(0, [lindex $shares $chain] - [llength $members])}]
  set members [concat $members [lrange $other 0 [expr {$room - 1}]]]
  set other [lrange $other $room end]

  set previous [port_net "scan_in\[$chain\]"]
  set clock ""
  set clock_net NULL
  set lockups 0
  foreach inst $members {
    set flop_clock [clock_root [$inst findITerm CLK]]
    if {$clock ne "" && $flop_clock ne $clock} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] scan_lockup_${chain}_$lockups]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $clock_net
      set previous [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      incr lockups
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
    }
    set clock $flop_clock
    set clock_net [[$inst findITerm CLK] getNet]
    [$inst findITerm SI] connect $previous
    set previous [chain_net [$inst findITerm QN] [$inst getName]_scan]
  }

  # into the tile chain, and from its end to the port
  set tile_inst [$block findInst u_tile_$tile]
  set tile_in [$tile_inst findITerm "scan_in\[$tile_chain\]"]
  set stub [$tile_in getNet]
  $tile_in disconnect
  drop_stub $stub
  $tile_in connect $previous
  set tile_out [chain_net [$tile_inst findITerm "scan_out\[$tile_chain\]"] u_tile_${tile}_scan_out_$tile_chain]
  set port [port_bterm "scan_out\[$chain\]"]
  set stub [$port getNet]
  $port disconnect
  drop_stub $stub
  $port connect $tile_out
  lappend lengths [llength $members]
}
if {[llength $code] || [llength $other]} {
  error "scan: [expr {[llength $code] + [llength $other]}] flops left off the chains"
}

set stream [open $report_dir/scan.rpt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  puts $stream "scan_in\[$chain\] scan_out\[$chain\] u_tile_[expr {$chain / 2}] [expr {$chain % 2}] [lindex $lengths $chain]"
}
close $stream
puts "scan chains: $lengths top flops"

# The regions steer global placement only. The detailed placer keeps every cell that is not a
# member out of a region, and a unit's logic cells are not members, so the regions go here.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

global_connect
estimate_parasitics -placement
report_stage gplace
check_stage gplace 0
write_db $out_dir/gplace.odb
