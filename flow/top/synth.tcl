yosys -import

# The tile and the SRAMs are black boxes, known by their Liberty views before the shared script reads the RTL.
source $::env(FLOW_SETUP)
foreach lib [concat $sram_libs [list $tile_lib(slow)]] {
  read_liberty -lib $lib
}
source [file dirname [info script]]/../lib/synth.tcl
