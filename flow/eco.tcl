# ECO on the routed database: slew, setup and hold from extracted parasitics
# at SS, TT and FF, repair of what is left, and a reroute.
# ECO_ROUND 1 reads the routed database and, with eco_full_route, routes
# the whole slice again; rounds 2 and 3 each read the previous round's
# database with its own extraction and route again only the nets that they
# touch. After round 1 on run 29's route, the full route had sent a few nets
# round the east macro pair (a read-data register's output at 58.8 fF,
# 777.9 ps of slew) and setup was -278.2 ps at SS with hold met at SS; round
# 2 left six read-path endpoints at up to -121.8 ps, whose new buffers' nets
# the incremental route had detoured (run 36, Read path record).

set round $::env(ECO_ROUND)
set rounds {1 {5_2_route 6_1_eco} 2 {6_1_eco 6_2_eco} 3 {6_2_eco 6_final}}
if {![dict exists $rounds $round]} {
  error "ECO_ROUND must be 1, 2 or 3, not $round"
}
lassign [dict get $rounds $round] input output
set input_db $input.odb
set corners {ss tt ff}
set clock_tree_built 1
set parasitics_first 1
source flow/load.tcl
source flow/split_nets.tcl
source flow/eco_place.tcl
set full_route [expr {$round eq "1" && $eco_full_route}]

proc misses {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
}

# Parasitics from the routed database's report session, then the
# constraints
foreach corner $corners {
  read_spef -corner $corner $results/$input.spef
}
read_constraints
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "before:\n[corner_summary]"
lassign [misses] setup hold electrical
puts [format "before: setup %.1f hold %.1f, %d slew or capacitance violations" \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $electrical]

# Port registers far from their clock's mean take a leaf nearer it. Run 39's
# third round left one at -51.2 ps at SS, the slice's only clock miss at
# sign-off.
set ::moved_clock_nets {}
set port_moves 0
if {$round in $eco_port_register_rounds} {
  source flow/port_clocks.tcl
  set port_moves [rebalance_port_registers $port_register_tolerance_ps $port_register_reach_um ss]
  puts "port registers moved to a leaf nearer the mean: $port_moves"
}

if {$setup < 0 || $hold < 0 || $electrical || $port_moves} {
  # Cells as they stand, to find what the repair moved or changed
  set before [cell_states $block]

  # The new buffers' own wires are still estimates, hence the margins
  remove_fillers
  set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
  if {!$full_route} {
    global_route -start_incremental -critical_nets_percentage 0
  }
  set slow_loads [slew_violators]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  set split {}
  set ::split_buffers {}
  foreach pin $slow_loads {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![dict exists $split [$net getName]]} {
      dict set split [$net getName] [split_long_net $net $split_span $split_fanout $split_buffer]
    }
  }
  puts "split [llength $slow_loads] slow loads' nets: [dict size $split] nets, [tcl::mathop::+ 0 {*}[dict values $split]] buffers"
  repair_timing -setup -setup_margin 0 -repair_tns 100
  if {[info exists eco_hold_cells]} {
    set delay_cells {}
    foreach pattern $eco_hold_cells {
      set found [get_lib_cells -quiet */$pattern]
      if {[llength $found] == 0} {
        error "no library cell matches the hold cell pattern $pattern"
      }
      lappend delay_cells {*}$found
    }
    unset_dont_use $delay_cells
    puts "hold repair may use [llength $delay_cells] delay cells"
  }
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  if {[info exists eco_hold_cells]} {
    set_dont_use $delay_cells
  }

  # Only new and changed cells move in legal placement
  place_changed $block $before $place_pad
  check_placement -verbose

  # Wires of every net on a new, moved or resized cell are routed again,
  # or, with eco_full_route, every wire
  if {$full_route} {
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    reroute_all [add_cell_nets {} [changed_cells $block $before]] $results/${output}_drc.rpt \
      $route_iterations $eco_congestion_iterations $results/${output}_congestion.rpt
  } else {
    set touched [add_cell_nets {} [changed_cells $block $before]]
    foreach net $::moved_clock_nets {
      dict set touched [$net getName] $net
    }
    destroy_wires $touched
    puts "ECO: [dict size $touched] nets to route again"

    global_route -end_incremental -congestion_report_file $results/${output}_congestion.rpt
    route_eco $results/${output}_drc.rpt $route_iterations $eco_route_attempts
  }
  puts "routing violations [drt::detailed_route_num_drvs]"
  if {![design_is_routed]} {
    write_db $results/${output}_failed.odb
    error "the ECO route left open nets"
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect

  write_db $results/$output.odb
} else {
  puts "nothing to repair"
  file copy -force $results/$input.odb $results/$output.odb
}
