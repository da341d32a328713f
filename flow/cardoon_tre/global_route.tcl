# Global route, then repair on its parasitics at both corners

set input_db 4_cts.odb
set clock_tree_built 1
set parasitics_first 1
source flow/cardoon_tre/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree builder gives its upper nets double spacing. In the spine the
# global router could not fit them, and it dropped the rule one net a round
# of congestion iterations (GRT-0273), 20 to 100 iterations a net, for 301
# nets. The rule is dropped from all of them before the route.
set plain 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr plain
  }
}
puts "nets without their non-default rule: $plain"

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router's extra iterations took 1.5 minutes each here and had not
# cleared the overflow after 40, so after route_congestion_iterations the
# overflow that is left is reported and handed to the detailed router
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $results/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $synth_dont_use

# Repair on the routed estimate. Incremental routing starts ahead of each
# round, so that it routes again every net that the round changes or moves.
# With overflow left, each buffer that the repair put in sent the router
# through its congestion iterations again (grt::updateDirtyRoutes under
# repairNetWire), and the first round had not ended after 27 minutes; the
# repair then waits for the routed database's ECO (grt_repair).
if {$grt_repair} {
  # Not timing-driven from here on (the slice's global-route stage gives
  # the reason)
  global_route -start_incremental -critical_nets_percentage 0
  repair_design -slew_margin 10 -cap_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/5_1_congestion_design.rpt

  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/5_1_congestion_timing.rpt
  check_placement -verbose
  global_connect
}

estimate_parasitics -global_routing
report_stage_timing $results/5_1_grt_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $results/5_1_grt_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $results/5_1_grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/5_1_grt_electrical.txt

write_db $results/5_1_grt.odb
