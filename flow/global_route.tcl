# Global route, then repair on its parasitics

set input_db 4_cts.odb
set corners {ss ff}
set clock_tree_built 1
source flow/load.tcl

set_dont_use $dont_use
set_propagated_clock [all_clocks]

# The reserved M6 tracks are obstructions from the floorplan on, so the
# router sees M6 with a third of its tracks gone
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# The tree's nets carry a double-spacing rule, which a clock wire on M6 can
# never meet beside a reserved track, so the rule is taken off
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $results/5_1_congestion.rpt -congestion_iterations 100 -verbose

# Repair. Incremental routing starts ahead of each round, so that it sees
# every net that the round changes or moves and routes those again; started
# after it, the new buffers' nets kept no route and one 4-load net read 89 fF
# and 528 ps of slew.
# The incremental routes are not timing-driven (-critical_nets_percentage
# 0, kept for the rest of the session): with parasitics loaded, the
# router's slack estimate for its critical nets ran the timing engine in
# every maze round (FastRouteCore::CalculatePartialSlack). On run 29's
# tree-stage database the stage then took 713 s instead of 58 minutes, with
# the same slack at its end (setup +7.0 ps at SS, hold -128.6 ps at SS and
# -157.6 ps at FF). The first route stays timing-driven: without, it read
# hold -264.8 ps at SS at the stage's end.
set_placement_padding -global -left $place_pad -right $place_pad
estimate_parasitics -global_routing
global_route -start_incremental -critical_nets_percentage 0
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold waits for the routed ECO. At 8 streams the estimate here read -157.6
# ps at the read path's entry registers (1,364 endpoints), the repair put in
# 1,458 buffers, and the incremental route after their legalization had not
# ended an hour later (Read path record).
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts [corner_summary]
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

write_guides $results/5_1_route.guide
write_db $results/5_1_grt.odb
