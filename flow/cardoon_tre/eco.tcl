# ECO on the routed database, in four passes with an extraction between
# each. The structure pass splits slow clock nets, buffers bare ports and
# mends slew; the timing pass balances the slices' clocks and repairs setup
# and hold; the fix pass repairs what the timing pass's route left; the
# final pass repairs, with the fix pass's margins, what the fix pass's own
# route and clock work left, and touches no clock net. Run 51's fix pass
# drove the far sinks of clknet_leaf_43_clk_regs from a new sibling of its
# driver, and its repair, which read the changed clock nets without wire,
# left a scan hop in u_ingress at -7.1 ps of hold at FF at sign-off. The
# first two passes are apart because timing read on nets that had just been
# split, with no extracted wire, was 43 ps off at a slice's clock and left
# 173 hold misses (run 27). The first two route the whole top again (see
# eco_full_route); the fix and final passes route again only the nets that
# they touch,
# so that the wires that its repair read stay as they are: run 43's timing
# pass ended its repair at setup -0.8 ps and hold -17.5 ps, both at the
# mac_ready pins, and its route of the whole top then moved eleven storage
# inputs to -9.9 ps of setup at SS and eleven ingress registers to -14.0 ps
# of hold at FF.

set pass $::env(ECO_PASS)
if {$pass eq "structure"} {
  set input_db 5_2_route.odb
  set output 6_1_eco
} elseif {$pass eq "timing"} {
  set input_db 6_1_eco.odb
  set output 6_2_eco
} elseif {$pass eq "fix"} {
  set input_db 6_2_eco.odb
  set output 6_3_eco
} elseif {$pass eq "final"} {
  set input_db 6_3_eco.odb
  set output 6_final
} else {
  error "ECO_PASS must be structure, timing, fix or final, not $pass"
}
set input_spef [file rootname $input_db].spef
set clock_tree_built 1
set parasitics_first 1
source flow/cardoon_tre/open.tcl
source flow/cardoon_tre/clocking.tcl
source flow/split_nets.tcl
source flow/eco_place.tcl
source flow/cardoon_tre/strap_ends.tcl
source flow/cardoon_tre/slice_inputs.tcl
source flow/cardoon_tre/leaf_clocks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A leaf clock net: every load is a clock sink (see clock_sink)
proc clock_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![clock_sink $iterm]} {
      return 0
    }
  }
  return 1
}

# The slowest load of a net at SS (ps)
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Sizes up, weakest first, the drivers of the clock nets given until each
# net's slowest load is within limit (ps); a driver that the largest size
# does not bring within the limit keeps the largest, since its edge is
# still the sharper. Returns {resized still_over}. Delay cells and drivers
# of another function are left as they are.
proc strengthen_clock_drivers {nets limit dont_use} {
  set resized 0
  set over 0
  foreach net $nets {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      set original [[$inst getMaster] getName]
      foreach name [stronger_cells $original $dont_use] {
        if {[net_load_slew $net] <= $limit} break
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$name] 0]
      }
      if {[[$inst getMaster] getName] ne $original} {
        incr resized
        puts [format "clock net %s: driver %s from %s to %s, %.1f ps at SS" [$net getName] [$inst getName] \
          $original [[$inst getMaster] getName] [net_load_slew $net]]
      }
    }
    if {[net_load_slew $net] > $limit} {
      incr over
      puts [format "clock net %s: still %.1f ps at SS" [$net getName] [net_load_slew $net]]
    }
  }
  return [list $resized $over]
}

proc violations {} {
  set count 0
  foreach corner {slow fast} {
    foreach side {max min} {
      if {$side eq "max" && $corner eq "fast"} continue
      if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
        incr count
      }
    }
  }
  return [expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Parasitics from the routed database's own extraction session
foreach corner {slow fast} {
  read_spef -corner $corner $results/$input_spef
}
read_constraints
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $synth_dont_use
report_stage_timing $results/${output}_before_timing.txt

# The slices' clock feeds against the routed tree, in the timing pass. The
# tree was balanced on placement estimates, and the routed register tree
# comes out later than the slices' lines: each slice whose registers would
# see the clock early by more than the tolerance gets delay buffers at the
# end of its line, as in the tree stage. A late slice is only reported,
# since delaying the whole register tree is no ECO.
set slice_pins {}
foreach name $slices {
  lappend slice_pins $name [[$block findInst $name] findITerm $slice_clock_pin]
}
set insertion [slice_insertion]
proc slice_offsets {} {
  global slice_pins insertion clock_port slice_clock_pin
  set target [expr {[mean_clock_arrival $clock_port slow] - $insertion}]
  set offsets {}
  foreach {name iterm} $slice_pins {
    dict set offsets $name [expr {[pin_clock_arrival $name/$slice_clock_pin slow] - $target}]
  }
  return $offsets
}
set early 0
dict for {name offset} [slice_offsets] {
  puts [format "ECO clocks: %s registers %+.1f ps from the top's mean at SS" $name $offset]
  if {$pass ne "timing"} continue
  if {$offset < -$slice_balance_tolerance_ps} {
    incr early
  } elseif {$offset > $slice_balance_tolerance_ps} {
    puts "ECO clocks: $name is late, which this stage does not mend"
  }
}

# Inputs whose only loads are slice pins. Port buffering passes over a net
# that reaches nothing but macro pins, so these ports met the slices with no
# buffer between.
set bare_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set macro_only 1
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set macro_only 0
    }
  }
  if {$macro_only} {
    lappend bare_inputs $bterm
  }
}
puts "ECO: [llength $bare_inputs] inputs reach only slice pins"

# Clock nets whose routed wire is too slow. The tree stage splits those
# that its estimate finds, and the routed slew can still come out above the
# limit where a wire detours, so they are read again here at SS, against
# the SS equivalent of sign-off's TT limit. The fix pass splits no net
# whole, since nothing after it reads a split on routed wires: run 44's fix
# pass split net5032 (65.8 ps), a net above the leaves, and
# its group buffers and repeaters put leaf_13's 19 registers behind six
# more buffers, where sign-off found the worst hold miss at FF (-30.9 ps at
# cfg_speed[20]); after its splits it also moved five port registers onto
# clknet_leaf_41_clk_regs, the near part of a net that the timing pass had
# split, where sign-off read 69.3 ps of clock slew at TT. It only takes the
# far clock sinks of a net still over the limit off it, each cluster behind
# one sibling of the net's driver (see split_far_sinks): run 49's fix
# pass read clknet_leaf_43_clk_regs at 92.5 ps at SS with its driver at
# BUFx24, and sign-off found its five registers 40 to 50 um from the driver
# at 89.25 ps of clock slew at TT.
set far_sink_clocks {}
if {$pass eq "fix"} {
  set far_sink_clocks [slow_clock_nets $clock_split_slew_ps $clock_split_min_um]
  set slow_clocks {}
  puts "ECO: the fix pass splits no clock net whole: [llength $far_sink_clocks] read over $clock_split_slew_ps ps at SS, whose far sinks it splits off"
} elseif {$pass eq "final"} {
  set slow_clocks {}
  puts "ECO: the final pass leaves the clock nets as they are: [llength [slow_clock_nets $clock_split_slew_ps $clock_split_min_um]] read over $clock_split_slew_ps ps at SS"
} else {
  set slow_clocks [slow_clock_nets $clock_split_slew_ps $clock_split_min_um]
}

# Only leaf nets, whose loads are all clock sinks, are split, each load
# behind one new buffer (see split_far_sinks). A split above the leaves puts
# whole subtrees behind its buffers, and their registers capture late
# against registers elsewhere. Run 47's timing pass split
# delaynet_7_clk, above the leaves, and sign-off found a gated counter of
# u_mgmt at -13.9 ps of hold at FF behind it; its split chain on
# clknet_2_0_0_clk_regs left four s_axis_credit registers 53.1 ps from the
# mean (at most 42.65). A slow net above the leaves gets a stronger driver
# instead, which moves its whole subtree together, read on the routed wire.
set upper_clocks {}
set leaf_clocks {}
foreach net $slow_clocks {
  if {[clock_leaf $net]} {
    lappend leaf_clocks $net
  } else {
    lappend upper_clocks $net
  }
}
set slow_clocks $leaf_clocks
if {[llength $upper_clocks]} {
  puts "ECO: [llength $upper_clocks] slow clock nets above the leaves are not split"
}

# Slice inputs with a slow edge at SS (see flow/cardoon_tre/slice_inputs.tcl)
set slow_inputs [slow_slice_inputs $slice_input_slew_ps]
puts "ECO: [llength $slow_inputs] slice inputs over $slice_input_slew_ps ps at SS"

# Port registers and their clock gates against the routed tree's mean, in
# the structure pass. The tree stage balanced them on placement estimates,
# and the routed wires moved the mean: run 41's main-beat registers came out
# 63 ps early at SS on its global route.
# A moved port register must lie within port_register_near_um of one of
# its new net's loads (see keep_near_moves), so that the move adds no long
# branch to the net, unless its own net leaves it more than
# port_register_far_ps from the mean (sign-off allows 42.65).
set port_register_near_um 15
set port_register_far_ps 40
set ::moved_clock_nets {}
set port_moves 0
if {$pass eq "structure" && $eco_repair} {
  set port_moves [rebalance_clock_gates $port_register_tolerance_ps $port_register_reach_um slow]
  lassign [rebalance_port_registers_near $port_register_tolerance_ps $port_register_reach_um $port_register_near_um $port_register_far_ps slow] \
    register_moves undone
  incr port_moves $register_moves
  puts "ECO: $port_moves clock gates and port registers moved to a net nearer the mean, $undone register moves undone"
}

# The route of the whole top, or of the touched nets alone
set full_route [expr {$eco_full_route && $pass ni {fix final}}]

if {$pass eq "structure"} {
  set needed [expr {$port_moves || [llength $bare_inputs] || [llength $slow_clocks] || [llength $upper_clocks] || [llength $slow_inputs] || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]
} else {
  set needed [expr {$early || [llength $bare_inputs] || [llength $slow_clocks] || [llength $upper_clocks] || [llength $far_sink_clocks] || [llength $slow_inputs] || [violations]}]
}
if {$eco_repair && $needed} {
  # Cells as they stand, to find what the repair moved or changed
  set before [cell_states $block]

  remove_fillers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The global route's overflow is left to the detailed router, and each
  # change in the repair routes its nets again: a few congestion iterations
  # serve there, as the default sent every buffer through dozens
  if {!$full_route} {
    global_route -start_incremental -congestion_iterations $eco_congestion_iterations -allow_congestion \
      -critical_nets_percentage 0
  }

  set keep_out [slice_keep_out]

  # Slow clock nets first, so that the slices are balanced on the new tree
  set ::split_buffers {}
  set ::split_repeaters 0
  set clock_buffers 0
  # A slow leaf first gets a stronger driver. One that the largest size
  # leaves over the limit gets its driver back and is split.
  set split_clocks {}
  foreach net $slow_clocks {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set original [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    lassign [strengthen_clock_drivers [list $net] $clock_split_slew_ps $synth_dont_use] resized over
    if {$over} {
      if {$original ne "" && [[$driver getMaster] getName] ne $original} {
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$original] 0]
      }
      lappend split_clocks $net
    }
  }
  foreach net $split_clocks {
    incr clock_buffers [split_far_sinks $net $clock_split_span $clock_split_fanout $clock_split_buffer $keep_out 0]
  }
  set far_sink_buffers 0
  foreach net $far_sink_clocks {
    incr far_sink_buffers [split_far_sinks $net $clock_split_span $clock_split_fanout $clock_split_buffer $keep_out $clock_split_span 1]
  }
  puts "ECO clocks: [llength $far_sink_clocks] slow clock nets, their sinks over $clock_split_span um from the driver behind $far_sink_buffers buffers"
  puts "ECO clocks: [llength $slow_clocks] slow leaf clock nets, [expr {[llength $slow_clocks] - [llength $split_clocks]}] mended by a stronger driver, [llength $split_clocks] split with $clock_buffers buffers"
  set slow_clocks $split_clocks
  lassign [strengthen_clock_drivers $upper_clocks $clock_split_slew_ps $synth_dont_use] stronger still_over
  puts "ECO clocks: $stronger drivers of slow nets above the leaves sized up, $still_over of those nets still over $clock_split_slew_ps ps at SS"

  # A split delays every gate and register behind the net's far groups, so
  # the gates of port registers and the port registers themselves are
  # balanced again. The timing pass of run 41 split the net feeding the
  # main-beat gate after the structure pass's balance, and sign-off found
  # its 512 registers 60 ps after the mean; on that net a far group's group
  # buffer and repeater came to 72 ps. The new nets have no parasitics yet,
  # so the arrival is read without their wire, and the split nets and the
  # nets of the split's buffers are no target: run 43's timing pass moved
  # the four s_axis_credit registers onto the near part of a net that it
  # had just split, and sign-off read 67.7 ps of clock slew at TT there.
  if {[llength $slow_clocks]} {
    set split_nets {}
    foreach net $slow_clocks {
      dict set split_nets [$net getName] 1
    }
    # The timer's names of the split buffers, whose brackets the database
    # keeps escaped
    foreach name $::split_buffers {
      set inst [sta::find_instance $name]
      if {$inst eq "NULL" || $inst eq ""} {
        error "ECO: no split buffer $name"
      }
      foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set split_nets [[$iterm getNet] getName] 1
        }
      }
    }
    # Nets that an earlier split cut or made, in this pass or before, are
    # no target either: on run 44 the timing pass moved the five
    # s_axis_credit and reset-synchronizer registers onto the near part of
    # clknet_leaf_40_clk_regs, which the structure pass had split, and the
    # fix pass found that net at 78.0 ps. A split's buffers and repeaters
    # are named after the net with _split or _hop and a number.
    set earlier 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [dict exists $split_nets [$net getName]]} continue
      foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] ? [regexp {_(split|hop)[0-9_]+$} $cell] :
            [string first "[$net getName]_split" $cell] == 0 || [string first "[$net getName]_hop" $cell] == 0} {
          dict set split_nets [$net getName] 1
          incr earlier
          break
        }
      }
    }
    puts "ECO: [dict size $split_nets] clock nets made or cut by splits are no target, $earlier of them by earlier splits"
    puts "ECO: [rebalance_clock_gates $port_register_tolerance_ps $port_register_reach_um slow $split_nets] clock gates moved after the splits"
    lassign [rebalance_port_registers_near $port_register_tolerance_ps $port_register_reach_um $port_register_near_um \
      $port_register_far_ps slow $split_nets] register_moves undone
    puts "ECO: $register_moves port registers moved after the splits, $undone moves undone"
  }

  # Delay buffers for early slices. A new buffer's nets have no extracted
  # parasitics, so its delay is read with the pin loads alone; the rounds
  # stop once every slice is within the tolerance or late.
  set added 0
  for {set round 0} {$pass eq "timing" && $round < 5} {incr round} {
    set changed 0
    dict for {name offset} [slice_offsets] {
      if {$offset < -$slice_balance_tolerance_ps} {
        set iterm [dict get $slice_pins $name]
        set count [expr {max(1, round(-$offset / $slice_delay_step_ps))}]
        for {set index 0} {$index < $count} {incr index} {
          push_clock_buffer $slice_delay_buffer ${name}_clock_eco_delay[incr added] $iterm
        }
        set changed 1
      }
    }
    if {!$changed} break
  }
  set clock_report [open $results/${output}_clocks.txt w]
  puts $clock_report "slice insertion delay at SS (ps), mean at its registers: [format %.1f $insertion]"
  puts $clock_report "delay buffers added at the slices' clock pins: $added"
  dict for {name offset} [slice_offsets] {
    puts $clock_report [format "%s registers from the top's mean at SS (ps): %+.1f" $name $offset]
  }
  close $clock_report

  # Port buffers beside the pin
  foreach bterm $bare_inputs {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pins {}
    foreach iterm [[$bterm getNet] getITerms] {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    # A bus port's brackets would stand unescaped in the cell's name, which
    # the netlist and the SPEF then write in two ways, so that sign-off found
    # both nets of each scan_in buffer without parasitics (run 27)
    insert_buffer -buffer_cell $port_buffer -load_pins $pins -buffer_name [string trimright [regsub -all {[][]} [$bterm getName] _] _]_input \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  # Slew on the routed parasitics. repair_design reads a buffered net's new
  # wire as one straight run, so nets whose loads were over the limit are
  # split by hand as well, with repeaters on long stretches: a weak driver
  # 97 um from its one load kept its slow wire when the only buffer went
  # beside the load.
  set slow_loads [slew_violators]
  repair_design -slew_margin 10 -cap_margin 10
  set split {}
  set ::split_buffers {}
  foreach pin $slow_loads {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $split [$net getName]]} continue
    # A net whose loads are all slice pins gets one buffer beside its
    # driver. Buffers set down at the pins, at a slice's edge where the
    # spine's rows are full, were legalized up to 82 um away (run 28).
    set driver {}
    set slice_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![[[$iterm getInst] getMaster] isBlock]} {
        set slice_only 0
      }
    }
    if {$slice_only && $driver ne "" && ![[[$driver getInst] getMaster] isBlock] && ![llength [$net getBTerms]]} {
      lassign [$driver getAvgXY] found dx dy
      set pins {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      insert_buffer -buffer_cell $split_buffer -load_pins $pins -buffer_name [$net getName]_drive \
        -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
      dict set split [$net getName] 1
      continue
    }
    dict set split [$net getName] [split_long_net $net $split_span $split_fanout $split_buffer $split_hop $keep_out]
  }
  puts "ECO: split [llength $slow_loads] slow loads' nets, [dict size $split] nets, [tcl::mathop::+ 0 {*}[dict values $split]] buffers"

  if {$pass eq "timing"} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
  } elseif {$pass in {fix final}} {
    repair_timing -setup -setup_margin $fix_setup_margin
    repair_timing -hold -hold_margin $fix_hold_margin
  }

  # Slice inputs last, so that a driver that the repair sized or a buffer
  # that it put before a slice pin is read as it stands
  lassign [sharpen_slice_inputs [slow_slice_inputs $slice_input_slew_ps] $slice_input_slew_ps $synth_dont_use \
    $slice_input_buffer $slice_input_hop_um $keep_out] resized buffers repeaters over
  puts "ECO: slice inputs: $resized drivers sized up, $buffers buffers beside pins with $repeaters repeaters, $over still over $slice_input_slew_ps ps"

  # Only new and changed cells move in legal placement. New cells keep the
  # padding of every earlier stage: without it, a hold buffer beside a scan
  # register took the access of its SI pin, and the router stopped on that
  # pin (DRT-1231) in three ECO runs.
  set targets {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set targets [$inst getName] [$inst getLocation]
    }
  }
  place_changed $block $before $place_pad

  # A new cell that legal placement moved far from where it was put has lost
  # its point. In run 28 two split buffers set down beside u_slice2's
  # spine-side pins went to the margin rows on the slice's far side, 82 um
  # away, and their nets crossed the slice below M7. The stage stops before
  # routing on such a cell.
  set strays {}
  dict for {name target} $targets {
    lassign $target tx ty
    lassign [[$block findInst $name] getLocation] x y
    set moved [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]
    if {$moved > $eco_max_move_um} {
      lappend strays [format "%s %.1f um" $name $moved]
    }
  }
  if {[llength $strays]} {
    error "ECO: [llength $strays] new cells moved over $eco_max_move_um um in legal placement: [join [lrange $strays 0 9] {, }]"
  }

  # Wires of every net on a new, moved or resized cell are routed again,
  # or, with eco_full_route, every wire
  set changed_insts [changed_cells $block $before]
  set touched [add_cell_nets {} $changed_insts]
  foreach net $::moved_clock_nets {
    dict set touched [$net getName] $net
  }
  # A fix pass that changed more cells than an incremental route serves
  # routes the whole top, as the passes before it do
  if {!$full_route && $eco_full_route && [llength $changed_insts] > $fix_incremental_cells} {
    puts "ECO: [llength $changed_insts] new or changed cells, over $fix_incremental_cells: the whole top is routed again"
    global_route -end_incremental -congestion_iterations $eco_congestion_iterations -allow_congestion
    set full_route 1
  }
  if {$full_route} {
    puts "ECO: [llength $changed_insts] new or changed cells"
    reroute_all $touched $results/${output}_route_drc.rpt $route_iterations $route_congestion_iterations \
      $results/${output}_congestion.rpt
  } else {
    # A new cell can take the access point of a pin beside it whose net was
    # not touched, and the router then stops (DRT-1231: a pin without access
    # point). The nets of the cells beside each new or changed cell, within
    # eco_neighbour_um, are routed again too.
    set reach [expr {round($eco_neighbour_um * $dbu)}]
    set bin [expr {5 * $dbu}]
    set bins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
  }
  set changed [dict size $touched]
  foreach inst $changed_insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} continue
        foreach other [dict get $bins $bx,$by] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
              dict set touched [$net getName] $net
            }
          }
        }
      }
    }
  }
  destroy_wires $touched
  puts "ECO: [dict size $touched] nets to route again, $changed on new or changed cells"

  global_route -end_incremental -congestion_iterations $eco_congestion_iterations -allow_congestion \
    -congestion_report_file $results/${output}_congestion.rpt
  if {![dict size $touched]} {
    puts "ECO: no cell changed, no net is routed again"
  } elseif {$pass ni {fix final}} {
    route_eco $results/${output}_route_drc.rpt $route_iterations $eco_route_attempts
  } else {
    # The fix and final passes' incremental route gets a few iterations; markers left
    # after them send the whole top to be routed again, which converged in
    # every pass so far, where run 41's trial incremental route stood at
    # 3,635 markers after five iterations
    route_eco $results/${output}_route_drc.rpt $fix_route_iterations $eco_route_attempts
    set markers [drt::detailed_route_num_drvs]
    if {$markers > 0} {
      puts "ECO: $markers markers after the incremental route: the whole top is routed again"
      reroute_all $touched $results/${output}_route_drc.rpt $route_iterations $route_congestion_iterations \
        $results/${output}_congestion.rpt
    }
  }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

puts "ECO: [cover_strap_ends] M6 supply strap ends drawn on over their via pads"

write_db $results/$output.odb
if {$output eq "6_final"} {
  write_def $results/6_final.def
  write_verilog -remove_cells [concat $tap_cell $fill_cells] $results/6_final.v
}
