# Port buffers, electrical repair, legal placement and the placed timing

set input_db 3_2_scan.odb
source flow/load.tcl

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

buffer_ports
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $results/3_place_timing.txt
report_tns -digits 1 >> $results/3_place_timing.txt
report_worst_slack -min -digits 1 >> $results/3_place_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $results/3_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_place_electrical.txt
report_design_area >> $results/3_place_timing.txt

write_db $results/3_place.odb
