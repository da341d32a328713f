# Logic mapping and clean-up, shared by the slice and top synthesis

# Logic mapping for delay
set constraints [open $results/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load_ff"
close $constraints
set lib_args {}
foreach lib $lib_slow {
  lappend lib_args -liberty $lib
}
setundef -zero
abc -D $clock_period -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $results/abc.constr {*}$lib_args {*}$dont_use_args

# Clean-up and ties
splitnets

# splitnets adds the bit wires in the order of the bus wires' addresses in
# memory, which changes from run to run, and opt_clean and insbuf follow that
# order. Sorting the design by name keeps the netlist byte for byte the same.
sort
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
