proc scan_swap {enable_port} {
  global kit_scan_plain kit_scan_twin
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp $kit_scan_plain $plain]} {
      continue
    }
    set master [$db findMaster [regsub $kit_scan_plain $plain $kit_scan_twin]]
    set name [$inst getName]
    set twin [odb::dbInst_create $block $master ${name}_scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  return $swapped
}

# Clock gates that synthesis inferred come with the test enable tied low.
# They take the scan enable, so that every register behind them shifts.
proc scan_gates {enable {skip_clocks {}}} {
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set tie [$test_enable getNet]
    if {$tie eq "NULL" || [lsearch -exact $skip_clocks [[[$inst findITerm CLK] getNet] getName]] >= 0} {
      continue
    }
    set tied 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      $test_enable disconnect
      $test_enable connect $enable
      incr joined
    }
  }
  return $joined
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops are ordered in vertical strips that run west to east, up one strip
# and down the next, so a chain starts and ends near the south edge.
proc scan_order {flops strip_width} {
  set step [expr {$strip_width * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {int($x / $step)}]
    set height [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $height $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# A bus port's bit is named scan_in[0]. A port that synthesis split into
# bits keeps its brackets escaped, as in scan_in\[0\].
proc port_bterm {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $port
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [port_bterm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_connect {in_port out_port flops {mask_port ""}} {
  global kit_scan_mask
  set block [ord::get_db_block]
  set previous [port_net $in_port]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  # the stub that held the port goes when nothing else reads it
  set port [port_bterm $out_port]
  set stub [$port getNet]
  $port disconnect
  if {$stub ne "NULL" && [llength [$stub getITerms]] == 1 && [llength [$stub getBTerms]] == 0} {
    set driver [lindex [$stub getITerms] 0]
    if {[$driver isOutputSignal]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $stub
    }
  }

  if {$mask_port eq ""} {
    $port connect $previous
    return
  }

  # A masked chain leaves through a NOR with the mask, so its output
  # reads 0 while the mask is 1 and carries one more inversion.
  lassign $kit_scan_mask cell data mask output
  set stem [string trim [regsub -all {\W+} $out_port _] _]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${stem}_mask]
  [$gate findITerm $data] connect $previous
  [$gate findITerm $mask] connect [port_net $mask_port]
  set net [odb::dbNet_create $block ${stem}_masked]
  [$gate findITerm $output] connect $net
  $port connect $net
  set box [$port getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
}

# Each flop joins the first chain with a pattern that matches its register,
# the name without escapes, bit index or cell suffix (u_lane.buffer).
proc scan_stitch {chains strip_width} {
  set members [dict create]
  foreach inst [scan_flops] {
    set name [regsub {(\[[0-9]+\])?\$.*$} [string map {\\ {}} [$inst getName]] {}]
    set index 0
    foreach chain $chains {
      set matched 0
      foreach pattern [lindex $chain 3] {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {$matched} {
        dict lappend members $index $inst
        break
      }
      incr index
    }
  }
  set index 0
  set lengths {}
  foreach chain $chains {
    lassign $chain in_port out_port mask_port
    set flops [expr {[dict exists $members $index] ? [dict get $members $index] : {}}]
    scan_connect $in_port $out_port [scan_order $flops $strip_width] $mask_port
    lappend lengths [llength $flops]
    incr index
  }
  return $lengths
}
