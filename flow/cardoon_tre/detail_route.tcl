# Detailed route up to M7, then fill

set input_db 5_1_grt.odb
set clock_tree_built 1
source flow/cardoon_tre/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $results/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
# The route before fill, so that a failure in the steps below costs no
# second route
write_db $results/5_2_route_unfilled.odb

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $results/5_2_route.odb
