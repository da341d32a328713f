# Top synthesis, the port slices kept as black boxes
yosys -import

source $::env(FLOW_CONFIG)
set macro_lef {}
source flow/libraries.tcl
set results $::env(RESULTS)

# Libraries and sources
foreach lib [concat $lib_slow $synth_cell_libs] {
  read_liberty -lib $lib
}
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# A black box keeps its module's parameters, which the netlist must not carry
foreach module $synth_blackboxes {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# Registers that repeat on purpose keep their copies. They are split into
# single bits first, because bits of one register with equal inputs are
# merged even when the register is kept.
foreach pattern $synth_keep_registers {
  simplemap w:$pattern %ci1 t:\$*dff* %i
  setattr -set keep 1 w:$pattern %ci1 t:\$_*DFF* %i
}

# Generic synthesis
synth -flatten -top $design -noabc -run :fine
synth -top $design -noabc -run fine:check
opt -purge
renames -wire

# Flip-flops from the first flavour
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
set seq_lib [lsearch -inline -glob $lib_slow *SEQ_[lindex $vt_list 0]_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

source flow/synth_map.tcl

tee -o $results/1_synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
