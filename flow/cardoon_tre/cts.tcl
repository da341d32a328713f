# Clock tree of the top's own registers, and the slices' clock pins fed to
# match their internal insertion delay

set input_db 3_place.odb
source flow/cardoon_tre/open.tcl
source flow/cardoon_tre/clocking.tcl

# Scan enable is freed as in placement, so that the shift paths get their
# hold repair too
unset_case_analysis [get_ports scan_en]
set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]

# Slices off the clock net while the tree is built. The tree builder would
# give them a macro tree of their own and clock their pins about as late as
# the registers, which puts the slices' registers one insertion delay late.
set slice_pins {}
foreach name $slices {
  set iterm [[$block findInst $name] findITerm $slice_clock_pin]
  if {[$iterm getNet] ne $clock_net} {
    error "$name/$slice_clock_pin is not on $clock_port"
  }
  $iterm disconnect
  lappend slice_pins $name $iterm
}

repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]

# Slice feeds. One buffer at the clock pin splits off the slices' lines, so
# that the register tree's root sees a fixed load. Each slice pin gets a
# buffered line of its own from there, and delay buffers at its end until
# the slice's registers see the top registers' mean arrival.
set insertion [slice_insertion]
puts "slice insertion delay at SS: $insertion ps"
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set split_net [add_clock_buffer $slice_feed_buffer clock_slice_split $clock_net $start_x $start_y]
set split_buffer [[lindex [$split_net getITerms] 0] getInst]
set step [expr {round($slice_feed_step * $dbu)}]
set feeds {}
foreach {name iterm} $slice_pins {
  set box [$iterm getBBox]
  set end_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set end_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set net $split_net
  for {set index 1} {$index <= $count} {incr index} {
    # Along the spine first, then across to the pin
    set distance [expr {$length * ($index - 0.5) / $count}]
    set rise [expr {abs($end_y - $start_y)}]
    if {$distance <= $rise} {
      set x $start_x
      set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * $distance}]
    } else {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($distance - $rise)}]
      set y $end_y
    }
    set net [add_clock_buffer $slice_feed_buffer ${name}_clock_feed$index $net $x $y]
  }
  $iterm connect $net
  dict set feeds $name 0
}

# Slow clock nets. The tree builder left leaf buffers of gated banks up to
# 170 um from their registers, and those nets routed at 188 ps at TT (run
# 26). Each net over the target on the placement estimate is split into
# groups with a repeater on every long stretch, here rather than after
# routing. The slices are then balanced on the split tree, and the
# balance's own buffers are checked in a second pass.
source flow/split_nets.tcl
set keep_out [slice_keep_out]
set ::split_buffers {}
set ::split_repeaters 0
set clock_buffers 0
set slow_count 0
set root_delays 0
proc split_slow_clocks {} {
  global clock_slew_target_ps clock_split_min_um clock_split_span clock_split_fanout clock_split_buffer clock_split_hop
  global keep_out clock_buffers slow_count
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    # The slice feeds and their delay buffers are lines of their own, with a
    # buffer every slice_feed_step: split as well, the far slices' feeds
    # took 540 ps and the register tree had to wait 860 ps for them
    set slow {}
    foreach net [slow_clock_nets $clock_slew_target_ps $clock_split_min_um] {
      if {![string match *_clock_* [$net getName]]} {
        lappend slow $net
      }
    }
    if {![llength $slow]} break
    incr slow_count [llength $slow]
    foreach net $slow {
      incr clock_buffers [split_long_net $net $clock_split_span $clock_split_fanout $clock_split_buffer $clock_split_hop $keep_out]
    }
  }
}

# Balance: a slice that is early gets delay buffers at the end of its
# line. A slice that is late on its bare line delays the whole register tree
# at its root instead. A line that has delay buffers may overshoot by up to
# one buffer's delay.
proc balance_slices {} {
  global clock_port insertion slice_pins feeds slice_balance_tolerance_ps slice_delay_step_ps slice_delay_buffer root_delays
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock_port slow]
    set target [expr {$mean - $insertion}]
    set changed 0
    set late 0
    foreach {name iterm} $slice_pins {
      set arrival [pin_clock_arrival $name/$::slice_clock_pin slow]
      set offset [expr {$arrival - $target}]
      set added [dict get $feeds $name]
      puts [format "round %d: %s pin %.1f ps, target %.1f ps, %d delay buffers" $round $name $arrival $target $added]
      if {$offset < -$slice_balance_tolerance_ps} {
        set count [expr {max(1, round(-$offset / $slice_delay_step_ps))}]
        for {set index 0} {$index < $count} {incr index} {
          push_clock_buffer $slice_delay_buffer ${name}_clock_delay[incr added] $iterm
        }
        dict set feeds $name $added
        set changed 1
      } elseif {$offset > $slice_balance_tolerance_ps && $added == 0} {
        set late 1
      }
    }
    if {$late} {
      delay_register_tree $slice_delay_buffer clock_root_delay[incr root_delays]
      set changed 1
    }
    if {!$changed} {
      return
    }
  }
  error "slice clock pins not balanced after $round rounds"
}

foreach pass {1 2} {
  split_slow_clocks
  balance_slices
}
puts "tree: $slow_count slow clock nets split, $clock_buffers group buffers and $::split_repeaters repeaters"

# Port registers near the mean, each moved at most once
estimate_parasitics -placement
set gate_moves [rebalance_clock_gates $port_register_tolerance_ps $port_register_reach_um slow]
estimate_parasitics -placement
set port_moves [rebalance_port_registers $port_register_tolerance_ps $port_register_reach_um slow]

global_connect
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
estimate_parasitics -placement
report_slice_clocks $slice_pins $insertion $results/4_1_tree_clocks.txt
set report [open $results/4_1_tree_clocks.txt a]
puts $report "slow clock nets split: $slow_count, group buffers $clock_buffers, repeaters $::split_repeaters"
puts $report "clock gates of port registers moved to a net nearer the mean: $gate_moves"
puts $report "port registers moved to a leaf nearer the mean: $port_moves"
puts $report "clock nets over $clock_slew_target_ps ps at SS after legal placement: [llength [slow_clock_nets $clock_slew_target_ps 0]]"
close $report
write_db $results/4_1_tree.odb
