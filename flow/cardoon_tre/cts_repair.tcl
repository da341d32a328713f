# Setup repair at SS and hold repair at SS and FF on the built tree

set input_db 4_1_scan.odb
set clock_tree_built 1
set parasitics_first 1
source flow/cardoon_tre/open.tcl
source flow/cardoon_tre/clocking.tcl
estimate_parasitics -placement
read_constraints
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left $place_pad -right $place_pad

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin

# Hold. The repair may add buffers beyond its default share of the design.
# The kit's delay cells (HB*xp67) stay unused: placed on the storage inputs,
# they were too weak for the wires that legal placement gave them.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
set slice_pins {}
foreach name $slices {
  lappend slice_pins $name [[[ord::get_db_block] findInst $name] findITerm $slice_clock_pin]
}
report_slice_clocks $slice_pins [slice_insertion] $results/4_cts_clocks.txt
report_clock_skew -digits 1 >> $results/4_cts_clocks.txt
report_stage_timing $results/4_cts_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $results/4_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $results/4_cts_paths.txt

write_db $results/4_cts.odb
