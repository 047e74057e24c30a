yosys -import

set flow_lib [file dirname [file normalize [info script]]]
source $flow_lib/kit.tcl
source $::env(FLOW_SETUP)

set top $::env(DESIGN_TOP)
set out_dir $::env(BUILD_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

foreach lib $kit_libs(slow) {
  read_liberty -lib -overwrite $lib
}

# sources
# The latch model of clock_gate gives way to the cell version, so no gate is inferred.
set sources {}
foreach file $::env(SYNTH_FILES) {
  if {[file tail $file] ne "clock_gate.sv"} {
    lappend sources $file
  }
}
lappend sources $flow_lib/clock_gate.v

set slang_args [list --top $top --keep-hierarchy]
foreach param $::env(SYNTH_PARAMS) {
  lappend slang_args -G $param
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $top

# register arrays
# Left as memories, arrays of registers are widened into words (16 lanes of
# the dispatcher's held locks to a word), whose flip-flops then carry other
# lanes' names, and the comparison with the RTL pairs registers by name.
if {[info exists synth_map_arrays] && $synth_map_arrays} {
  yosys proc
  memory_collect
  memory_map
}

# generic synthesis, hierarchy kept
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run :fine -extra-map $adder_map
synth -top $top -run fine:check -noabc -extra-map $adder_map
chformal -remove

# constants across instance ports
# A port tied off where a module is instantiated (the reply queue's read_block)
# reaches the module's gates only in a flat netlist, and the mapped netlist is
# not optimized again, so such a design is flattened before mapping.
# Modules in synth_keep_early stay whole through that optimization and are flattened with
# the rest after mapping.
if {[info exists synth_flatten_early] && $synth_flatten_early} {
  set kept_modules [expr {[info exists synth_keep_early] ? $synth_keep_early : {}}]
  foreach module $kept_modules {
    select -assert-any $module
    setattr -mod -set keep_hierarchy 1 $module
  }
  flatten
  opt -fine
  foreach module $kept_modules {
    setattr -mod -unset keep_hierarchy $module
  }
}

# flip-flops keep their register names
splitnets
yosys rename -wire t:*DFF*

set lib_args {}
set map_args {}
foreach lib $kit_libs(slow) {
  lappend lib_args -liberty $lib
  foreach flavour $synth_flavours {
    if {[string match "*_$kit_flavour_lib($flavour)_*" $lib]} {
      lappend map_args -liberty $lib
    }
  }
}
set dont_use_args {}
foreach cell $kit_synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
# clock gates for enabled registers
# A register with an enable costs a multiplexer a bit, because the kit has no
# enable flip-flop, so registers that share an enable go behind one gate. The
# gate's test enable is tied low here and joined to scan_en when scan goes in.
# Registers whose synchronous reset overrides the enable keep the multiplexer.
set flop_flavour [lindex $kit_flavours 0]
clockgate -pos ICGx1_ASAP7_75t_$flop_flavour ENA:CLK:GCLK -tie_lo SE -min_net_size $synth_gate_min_flops

set flop_lib [lsearch -inline -glob $kit_libs(slow) "*SEQ_$kit_flavour_lib($flop_flavour)_*"]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge
setundef -zero

# mapping for delay
# The stock full-adder map is left out, because a ripple of full adders is
# too slow for 64-bit sums.
set abc_script $::env(FLOW_HOME)/scripts/$synth_abc_script
if {[info exists synth_abc_unbuffered] && $synth_abc_unbuffered} {
  set stream [open $abc_script r]
  set text [read $stream]
  close $stream
  set abc_script $out_dir/abc.script
  set stream [open $abc_script w]
  puts -nonewline $stream [regsub -line -all {^buffer .*\n} $text {}]
  close $stream
}
set constraint_file $out_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_$flop_flavour"
puts $stream "set_load 3.898"
close $stream
abc -script $abc_script {*}$map_args {*}$dont_use_args \
  -constr $constraint_file -D $clock_period

# flat netlist
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
opt_clean -purge
check -assert -mapped

tee -o $report_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
