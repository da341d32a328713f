# Synthesis at the slow corner
yosys -import

source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set results $::env(RESULTS)

# Libraries and sources
foreach lib [concat $lib_slow $macro_lib] {
  read_liberty -lib $lib
}
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis. Operators that the RTL leaves to synthesis get Booth
# multipliers and Kogge-Stone carry trees in place of ripple carries.
set arithmetic [list -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $design -noabc {*}$arithmetic -run :fine
synth -top $design -noabc {*}$arithmetic -run fine:check
opt -purge

# Flip-flops from the first flavour
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set seq_lib [lsearch -inline -glob $lib_slow *SEQ_[lindex $vt_list 0]_SS*]

# Legalize first so that the flops keep the names of their registers
dfflibmap -prepare -liberty $seq_lib {*}$dont_use_args
renames -wire
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

source flow/synth_map.tcl

tee -o $results/1_synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_lib 0]
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
