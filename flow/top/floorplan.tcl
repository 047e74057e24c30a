source [file dirname [info script]]/../lib/stage.tcl

read_kit_lefs
read_corners {slow fast}
read_verilog $out_dir/synth.v
link_design $design_name

set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# scan flops
# Every core_clk and ctl_clk flop is swapped for its scan twin, whose enable is the gated
# scan_en from test_ctrl that the tiles see too. tck flops stay plain, and so do the test
# controller's own flops: they hold the reset and mode state that makes scan_en and
# code_mask, which a shift through them would change and could open.
source [file dirname [info script]]/scan.tcl
set scan_enable [[[$block findInst u_tile_0] findITerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp $kit_scan_plain $plain]} {
    continue
  }
  if {[clock_root [$inst findITerm CLK]] eq "tck" || [string match u_test_ctrl.* [$inst getName]]} {
    continue
  }
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [regsub $kit_scan_plain $plain $kit_scan_twin]] [$inst getName]_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  set name [$inst getName]
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan swap: $swapped flops"
puts "scan gates: [scan_gates $scan_enable tck] joined to scan_en"

# synthesis buffers go, repair_design buffers again on placed wires
remove_buffers
repair_tie_fanout -separation 1 [get_lib_pins [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]]
repair_tie_fanout -separation 1 [get_lib_pins [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]]

# die
set tile_master [[ord::get_db] findMaster dispatch_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
# Each column starts on the grid that the tracks of the tile's pin layers share (M3 at
# 0.036 um and M5 at 0.048 um), so every copy's pins sit on the tracks where the first
# copy's do. At a 100 um step the router found no access point for tile pins at x = 100,
# 200 and 300 um, so the columns are 0.08 um apart.
set pin_grid 0.144
set columns {0.0}
for {set column 1} {$column < 4} {incr column} {
  lappend columns [expr {ceil(([lindex $columns end] + $tile_width) / $pin_grid - 1e-6) * $pin_grid}]
}
set die_width [expr {[lindex $columns end] + $tile_width}]
set spine_bottom [expr {$edge_band + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set die_height [expr {$spine_top + $tile_height + $edge_band}]
# Rows stop short of the west and east edges, so that no cell reaches past the die beside a pin.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $edge_band [expr {$die_width - $core_margin_x}] [expr {$die_height - $edge_band}]] \
  -site $kit_site
source $kit_tracks

# tiles
# Even tiles sit north of the spine (R0), odd tiles south of it (MX), so every tile's pins face the spine.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dispatch_tile"} {
    continue
  }
  if {![regexp {u_tile_(\d+)$} [$inst getName] -> tile]} {
    error "floorplan: tile instance [$inst getName] is not named u_tile_N"
  }
  set x [lindex $columns [expr {$tile / 2}]]
  if {$tile % 2 == 0} {
    place_inst -name [$inst getName] -location [list $x $spine_top] -orientation R0 -status FIRM
  } else {
    place_inst -name [$inst getName] -location [list $x $edge_band] -orientation MX -status FIRM
  }
}

# srams
# One row on the spine's centre line in data-flow order. The west half faces its pins west (R0)
# and the east half east (MY), so that each pin edge has its own channel and none is shared.
# The west group starts 24 um in, because the message pins' channel beside the queue
# overflowed vertically at 20 um. Microcode channels of 12 um, taken from the other channels,
# cleared their south mouths at placement in one floorplan (run top-place-8, floorplan 3). In
# the full pass with them and the queue at 22 um (run top-route-16), the queue's read data left
# its channel southward and overflowed the channel's south mouth, so the row is kept as it was.
set sram_row {
  queue   fakeram7_64x256 {u_msg_dispatch.u_queue.u_sram.u_macro}              24.00  R0
  ucode0  fakeram7_64x256 {u_fetch_0.u_sram.u_macro}                           65.25  R0
  ucode1  fakeram7_64x256 {u_fetch_1.u_sram.u_macro}                          106.50  R0
  handler fakeram7_256x32 {u_msg_dispatch.u_handler_table.u_macro}            146.75  R0
  lock0   fakeram_256x64  {u_msg_dispatch.g_bank\[0\].u_bank.u_sram.u_macro} 163.11  R0
  lock1   fakeram_256x64  {u_msg_dispatch.g_bank\[1\].u_bank.u_sram.u_macro} 187.83  R0
  lock2   fakeram_256x64  {u_msg_dispatch.g_bank\[2\].u_bank.u_sram.u_macro} 210.55  MY
  lock3   fakeram_256x64  {u_msg_dispatch.g_bank\[3\].u_bank.u_sram.u_macro} 235.27  MY
  ucode2  fakeram7_64x256 {u_fetch_2.u_sram.u_macro}                          259.99  MY
  ucode3  fakeram7_64x256 {u_fetch_3.u_sram.u_macro}                          301.24  MY
  reply   fakeram7_64x256 {u_egress.u_sram.u_macro}                           342.49  MY
}
set spine_middle [expr {$spine_bottom + $spine_height / 2}]
set placed_srams {}
foreach {role master pattern x orientation} $sram_row {
  set matches {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "floorplan: $role matches [llength $matches] instances of $master"
  }
  set inst [lindex $matches 0]
  set height [um [[$inst getMaster] getHeight]]
  set y [expr {round(($spine_middle - $height / 2) / $kit_row_height) * $kit_row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lappend placed_srams $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: macro [$inst getName] has no place in the floorplan"
  }
}

# rows
# Rows stop one site short of each SRAM and two rows short of each tile edge, to keep pin access clear.
cut_rows -halo_width_x [lindex $sram_channel_halo 0] -halo_width_y [lindex $sram_channel_halo 1]
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# fences
# Units with a fixed place in the data flow keep their flops inside a region during global
# placement: the ingress at the message pins, the neighbor stages a fifth of the width from
# each end, the memory port under its pins, the egress at the reply pins, and the control
# registers and the test logic at the middle of the south edge, under their pins and clear of
# the microcode copies' pin edges to the west. Other cells may share a region. The chain stages,
# fetch units and dispatcher follow their tile pins and SRAMs.
# The neighbor stages take both bands, and so do the bus's pins: bits 0 to 255 and the valid
# enter and leave the south band, bits 256 to 511 the north band above the message and reply
# pins. Each half of the 513-bit bus then stays in its band from pin to pin. With every
# neighbor pin in the south band and the stages in both bands (run top-route-8), half of the
# bus crossed the SRAM row at the west end, and its inputs' hold buffers (512 of them) sat in
# the channel of microcode copy 0 and at its south mouth, where global routing overflowed. With
# the stages and pins in the south band alone, the placed top's global route overflowed more
# (3,231 against 1,332 in run top-place-6), along the SRAM row's south edge at the west end.
set south_band [list $spine_bottom [expr {$spine_middle - 23.4}]]
set north_band [list [expr {$spine_middle + 23.4}] $spine_top]
set row_band [list [expr {$spine_middle - 23.4}] [expr {$spine_middle + 23.4}]]
set fences [list \
  ingress {u_msg_dispatch.u_ingress.*} [list 0 60 {*}$north_band 0 23 {*}$row_band] \
  neighbor_west {u_nbr_stage_1.*} [list 65 95 {*}$south_band 65 95 {*}$north_band] \
  neighbor_east {u_nbr_stage_2.*} [list 305 335 {*}$south_band 305 335 {*}$north_band] \
  memory_port {u_mem_port.*} [list 250 $die_width {*}$north_band] \
  egress {u_egress.*} [list 377 $die_width {*}$row_band 340 $die_width {*}$south_band] \
  control {u_ctl_axil.* u_core_regs.*} [list 150 220 {*}$south_band] \
  test {u_test_ctrl.* u_ijtag_network.*} [list 220 290 {*}$south_band] \
]
set dbu [$block getDbUnitsPerMicron]
foreach {name patterns boxes} $fences {
  set region [odb::dbRegion_create $block $name]
  foreach {x0 x1 y0 y1} $boxes {
    set x0 [expr {max($x0, $core_margin_x)}]
    set x1 [expr {min($x1, $die_width - $core_margin_x)}]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set instance_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $instance_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "floorplan: fence $name holds no instance"
  }
  puts "fence $name: $members instances"
}

# power grid
source [file dirname [info script]]/pdn.tcl

# pins
# Signal pins stay on the spine's edges or run on M7 across a tile row, since a tile blocks M1 to M6.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# The pin placer finds no slot in front of a tile, so north and south pins are set one by one
# on M7 tracks that miss the supply straps.
proc place_edge_pins {names edge from to} {
  global pin_strap_clearance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps [expr {[$box xMin] / double($dbu) - 0.1}] [expr {[$box xMax] / double($dbu) + 0.1}]
        }
      }
    }
  }
  # A pin keeps a routing cell's width from the straps, because global routing counts no free
  # M7 track in a cell that a strap crosses.
  set tracks {}
  for {set x [expr {0.016 + ceil(($from - 0.016) / 0.064) * 0.064}]} {$x <= $to} {set x [expr {$x + 0.064}]} {
    set free 1
    foreach {low high} $straps {
      if {$x > $low - $pin_strap_clearance && $x < $high + $pin_strap_clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }
  set step [expr {double([llength $tracks]) / [llength $names]}]
  if {$step < 2} {
    error "floorplan: [llength $names] pins do not fit $edge $from-$to"
  }
  set y [expr {$edge eq "north" ? [[$block getDieArea] yMax] / double($dbu) : 0}]
  # A pin has the layer's width (0.032 um). At 0.064 um the routed pins broke M7's rule of
  # rectangles only where a wire of the layer's width joined them, and its spacing of 0.072 um
  # between shapes wider than 0.032 um to the pin two tracks away (run top-route-18).
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer M7 -location [list [format %.3f $x] $y] -pin_size {0.032 0.4} -force_to_die_boundary
    incr index
  }
}

# memory port over tiles 4 and 6, next to the memory port registers at the east end of the chain
# Over one tile the pins took more M7 tracks than global routing counts between the straps.
place_edge_pins [concat [port_names mem_req_*] [port_names mem_rsp_*]] north 200 398

# control, test, clocks and resets across the middle of the south edge
# core_clk enters at the middle, under the trunk's root.
set south_west {}
foreach pattern {axil_* ctl_clk ctl_rst_n} {
  set south_west [concat $south_west [port_names $pattern]]
}
set south_east {}
foreach pattern {test_mode scan_en scan_in* scan_out* ijtag_* tck tck_rst_n lock_key*} {
  set south_east [concat $south_east [port_names $pattern]]
}
place_edge_pins $south_west south 100 198
place_edge_pins [list core_clk core_rst_n] south 199 201
place_edge_pins $south_east south 202 300

# message and neighbor buses on the west and east ends of the spine
# Each bus is spread evenly over its stretch of the edge on the M4 and M6 tracks that miss
# the M6 straps. The pin placer packed each bus into 5 to 10 um at one end of its stretch
# (the 259 message pins into 9 um), where global routing then overflowed around the pins.
proc place_side_pins {names edge from to} {
  global pin_strap_clearance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks {}
  foreach layer_name {M4 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set straps {}
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer} {
            lappend straps [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
          }
        }
      }
    }
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    for {set index 0} {$index < $count} {incr index} {
      set y [expr {($origin + $index * $step) / double($dbu)}]
      if {$y < $from || $y > $to} {
        continue
      }
      set free 1
      foreach {low high} $straps {
        if {$y > $low - $pin_strap_clearance && $y < $high + $pin_strap_clearance} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend tracks [list $y $layer_name [expr {[$layer getWidth] / double($dbu)}]]
      }
    }
  }
  set tracks [lsort -real -index 0 $tracks]
  set spacing [expr {double([llength $tracks]) / [llength $names]}]
  if {$spacing < 2} {
    error "floorplan: [llength $names] pins do not fit $edge $from-$to"
  }
  set x [expr {$edge eq "west" ? 0 : [[$block getDieArea] xMax] / double($dbu)}]
  set index 0
  foreach name $names {
    lassign [lindex $tracks [expr {int(($index + 0.5) * $spacing)}]] y layer_name width
    place_pin -pin_name $name -layer $layer_name -location [list $x [format %.3f $y]] \
      -pin_size [list 0.084 $width] -force_to_die_boundary
    incr index
  }
}

# The message and reply pins take the 70 um above the SRAM row's south edge, level with the
# ingress and egress registers, and the neighbor bus's upper half the rest of the edge up to
# the north tiles. With the message pins above the SRAM row and the ingress registers north of
# it (run top-place-8), the queue's write data climbed its pin channel and overflowed it.
proc split_bus {names} {
  set low {}
  set high {}
  foreach name $names {
    if {[regexp {\[(\d+)\]$} $name -> bit] && $bit >= 256} {
      lappend high $name
    } else {
      lappend low $name
    }
  }
  return [list $low $high]
}
set sram_bottom [expr {$spine_middle - 23.4}]
set stream_top [expr {$sram_bottom + 70.0}]
lassign [split_bus [port_names nbr_in_*]] nbr_in_low nbr_in_high
lassign [split_bus [port_names nbr_out_*]] nbr_out_low nbr_out_high
place_side_pins [port_names msg_in_*] west $sram_bottom $stream_top
place_side_pins $nbr_in_low west [expr {$spine_bottom + 1}] $sram_bottom
place_side_pins $nbr_in_high west $stream_top [expr {$spine_top - 1}]
place_side_pins [port_names reply_out_*] east $sram_bottom $stream_top
place_side_pins $nbr_out_low east [expr {$spine_bottom + 1}] $sram_bottom
place_side_pins $nbr_out_high east $stream_top [expr {$spine_top - 1}]

set unplaced {}
foreach port [$block getBTerms] {
  if {![[$port getNet] isSpecial] && [$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: [llength $unplaced] ports have no place, as [lindex $unplaced 0]"
}

write_db $out_dir/floorplan.odb
report_floorplan floorplan
