set kit_home $::env(FLOW_HOME)/platforms/asap7
set kit_tech_lef $kit_home/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_row_height 0.270

# threshold flavours
# The first flavour gives the flip-flops.
set kit_flavours {L R SL}
array set kit_flavour_lib {L LVT R RVT SL SLVT}

set kit_cell_lefs {}
foreach flavour $kit_flavours {
  lappend kit_cell_lefs $kit_home/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# liberty by corner
set kit_corners {slow fast typical}
array set kit_corner_code {slow SS fast FF typical TT}
foreach corner $kit_corners {
  set code $kit_corner_code($corner)
  set kit_libs($corner) {}
  foreach flavour $kit_flavours {
    set vt $kit_flavour_lib($flavour)
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend kit_libs($corner) $kit_home/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
    }
    lappend kit_libs($corner) $kit_home/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
}

# cells kept out
# DFFHQx4 has no scan twin, and the fractional drives are barred by the platform for congestion.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
# Only our own clock gates and the scan swap place these.
set kit_synth_dont_use [concat $kit_dont_use {SDF*_ASAP7* ICG*_ASAP7* DFFL*_ASAP7* DFFASR*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}]

set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tie_high {TIEHIx1_ASAP7_75t_R H}
set kit_tie_low {TIELOx1_ASAP7_75t_R L}
set kit_port_buffer BUFx2_ASAP7_75t_R
set kit_tracks $kit_home/openRoad/make_tracks.tcl
set kit_layer_rc $kit_home/setRC.tcl

# scan
set kit_scan_plain {^DFFHQNx([123])_ASAP7_75t_(\w+)$}
set kit_scan_twin {SDFHx\1_ASAP7_75t_\2}
set kit_scan_mask {NOR2x1_ASAP7_75t_R A B Y}
