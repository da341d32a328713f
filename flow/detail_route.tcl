# Detailed route, then fill

set input_db 5_1_grt.odb
source flow/load.tcl

if {![grt::have_routes]} {
  error "$input_db holds no global route"
}

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
# The last markers can take the router half an hour an iteration without
# moving, so it stops after route_iterations and what is left is reported
detailed_route -output_drc $results/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "routing violations $violations"
if {![design_is_routed]} {
  write_db $results/5_2_route_failed.odb
  error "some nets are not routed"
}

filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $results/5_2_route.odb
