# Port buffers, electrical repair, legal placement and the placed timing

set input_db 3_2_scan.odb
source flow/load.tcl

# The functional constraints hold scan_en low, which hides its net from port
# buffering and repair. It is freed here, so that its tree is built like any
# other and the shift paths are repaired too.
unset_case_analysis [get_ports scan_en]

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

buffer_ports
repair_design -slew_margin 10 -cap_margin 10
global_connect

detailed_placement

# Setup repair on the legal placement: registers that the placer leaves
# midway between a unit and a distant reader (the parsers' drop pulses, read
# by the counters at the north end) need their wires buffered
estimate_parasitics -placement
repair_timing -setup
repair_design -slew_margin 10 -cap_margin 10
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
