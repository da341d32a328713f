# Clock tree in two steps with the scan chains stitched again between them.
# STEP tree: the tree itself. STEP repair: setup repair at SS and hold
# repair at SS and FF on the restitched chains.

set step $::env(STEP)
set corners {ss ff}
if {$step eq "tree"} {
  set input_db 3_place.odb
} else {
  set input_db 4_1_scan.odb
  set clock_tree_built 1
}
source flow/load.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

if {$step eq "tree"} {
  # A macro clock pin loads its gate with 25 fF, which the smallest gate
  # drives at about 180 ps of slew against the 60 ps that sign-off allows, so
  # the gates of the macros' clocks are the larger cell of the same function
  set upsized 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        replace_cell [$inst getName] $macro_clock_gate
        incr upsized
        break
      }
    }
  }
  puts "clock gates of macros upsized: $upsized"

  repair_clock_inverters
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

  # Behind a clock gate the builder gives the read-path entries no leaf
  # buffers, and each BUFx12 branch then drives a dozen flops over about 90
  # um, 115 ps at TT against the 60 ps that sign-off allows. Long clock wires
  # are buffered again here.
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $cts_max_wire

  set_placement_padding -global -left $place_pad -right $place_pad
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_clock_skew
  write_db $results/4_1_tree.odb
  exit
}

# Port delays count from the built tree's mean arrival, which the SDC read
# with the tree-built flag finds
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "before repair:\n[corner_summary]"

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_clock_min_period
puts [corner_summary]

write_db $results/4_cts.odb
