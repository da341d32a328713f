# Clock tree, then setup repair at SS and hold repair at SS and FF

set input_db 3_place.odb
set corners {ss ff}
source flow/load.tcl

set_dont_use $dont_use

repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

# Port delays now count from the built tree's mean arrival, so the SDC is
# read again before any repair
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_clock_min_period
puts [corner_summary]

write_db $results/4_cts.odb
