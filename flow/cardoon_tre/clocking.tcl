# Clock tree helpers: the slice's insertion delay, clock buffers by OpenDB,
# and clock arrivals at single pins

# Insertion delay of the slice at SS in ps: the mean clock arrival at its
# registers from its clock pin, which the port budgets of both levels count
# from. The slice's views give it in a file beside the slow Liberty model
# (written in the same session); before there are views, the setting.
proc slice_insertion {} {
  global slice_lib_slow slice_insertion_ps
  if {![llength $slice_lib_slow]} {
    return $slice_insertion_ps
  }
  set name [file rootname [lindex $slice_lib_slow 0]].clock
  if {![file exists $name]} {
    error "no $name beside the slice's slow timing view"
  }
  set file [open $name]
  set text [read $file]
  close $file
  if {![regexp -line {^mean_clock_arrival\s+([-0-9.eE+]+)\s*$} $text -> value]} {
    error "no mean_clock_arrival line in $name"
  }
  return $value
}

proc place_near {inst x y} {
  $inst setLocation [expr {round($x) - [[$inst getMaster] getWidth] / 2}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# A buffer on net input, placed near x y; returns its new output net
proc add_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_near $buffer $x $y
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# A delay buffer at the end of the line that ends at iterm, placed beside
# the pin, so that no other line sees its load
proc push_clock_buffer {master name iterm} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $iterm disconnect
  $iterm connect [add_clock_buffer $master $name $net $x $y]
}

# A buffer between the clock pin and the root of the register tree, placed
# at the root's pins. Placed at the clock pin, it drove the root 166 um
# away at 184 ps.
proc delay_register_tree {master name} {
  global clock_net split_buffer
  set roots {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $split_buffer} {
      lappend roots $iterm
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set x [expr {$sum_x / [llength $roots]}]
  set y [expr {$sum_y / [llength $roots]}]
  set output [add_clock_buffer $master $name $clock_net $x $y]
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $output
  }
}

# Clock arrival at a pin in ps, midway between early and late
proc pin_clock_arrival {name corner} {
  global clock_port
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock_port $corner]} {
    error "no $clock_port arrival at $name in corner $corner"
  }
  return [sta::time_sta_ui [dict get $times $clock_port $corner]]
}

proc report_slice_clocks {slice_pins insertion file} {
  global clock_port slice_clock_pin
  set report [open $file w]
  puts $report "slice insertion delay at SS (ps): [format %.1f $insertion]"
  foreach corner {slow fast} {
    puts $report "$corner: top register mean arrival (ps) [format %.1f [mean_clock_arrival $clock_port $corner]]"
    foreach {name iterm} $slice_pins {
      puts $report "$corner: $name/$slice_clock_pin arrival (ps) [format %.1f [pin_clock_arrival $name/$slice_clock_pin $corner]]"
    }
  }
  close $report
}


# Clock nets with a load pin over limit_ps at SS and a load more than
# min_um from the driver, on the session's parasitics
proc slow_clock_nets {limit_ps min_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] placed dx dy
    set worst 0.0
    set far 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
      lassign [$iterm getAvgXY] placed x y
      set far [expr {max($far, (abs($x - $dx) + abs($y - $dy)) / double($dbu))}]
    }
    if {$worst > $limit_ps && $far > $min_um} {
      lappend found $net
      puts [format "slow clock net %s: %.1f ps at SS, loads up to %.1f um away" [$net getName] $worst $far]
    }
  }
  return $found
}

# The slices and their halos (um), where no new buffer may go. A split
# buffer whose group was one slice pin had its centre just inside the slice,
# and legal placement put it on the far side, so that its net crossed the
# slice below M7 (44 router markers in the ECO of run 27).
proc slice_keep_out {} {
  global slices slice_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach name $slices {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $slice_halo}] [expr {[$box yMin] / double($dbu) - $slice_halo}] \
      [expr {[$box xMax] / double($dbu) + $slice_halo}] [expr {[$box yMax] / double($dbu) + $slice_halo}]]
  }
  return $boxes
}

# Registers that take a port's data or drive a port, found through the
# combinational logic between them. Sign-off holds these within 5% of the
# period of their clock's mean arrival.
# The scan enable is left out, since it is held in both modes and would
# reach every register.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$bterm getName] eq "scan_en"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
          if {![string match ICG* [[$inst getMaster] getName]]} {
            dict set found $clock_pin 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] eq "CLOCK"} continue
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend todo $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The cell that a clock net's branch starts from: up through the tree's
# buffers to a clock gate or the clock port
proc clock_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [[$driver getInst] getName]}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# A port register clocked more than tolerance_ps from its clock's mean at SS
# is moved to the leaf net of the same clock source within reach_um whose
# registers are clocked nearest the mean, if that is within tolerance_ps and
# half of it nearer than before. Splits at the tree stage put the
# register of s_axis_credit[3] 107 ps late at the end of a chain of group
# buffers.
proc rebalance_port_registers {tolerance_ps reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net $iterm
        break
      }
    }
  }
  set moved 0
  set means {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    dict set means $clock_name [mean_clock_arrival $clock_name slow]
  }
  foreach clock_pin [port_registers] {
    set inst [$clock_pin getInst]
    set name [$inst getName]
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/CLK] vertices] 0] rise]
    if {[dict size $times] != 1} continue
    set clock [lindex [dict keys $times] 0]
    if {![dict exists $times $clock slow]} continue
    set mean [dict get $means $clock]
    set offset [expr {[sta::time_sta_ui [dict get $times $clock slow]] - $mean}]
    if {abs($offset) <= $tolerance_ps} continue
    set source [clock_source [$clock_pin getNet]]
    lassign [$clock_pin getAvgXY] found x y
    set best ""
    set best_offset $offset
    foreach {net sample} $leaves {
      if {$net eq [$clock_pin getNet]} continue
      lassign [$sample getAvgXY] found sx sy
      if {abs($sx - $x) + abs($sy - $y) > $reach} continue
      if {[clock_source $net] ne $source} continue
      set sample_times [::clock_arrival::at_vertex [lindex [[sta::find_pin [[$sample getInst] getName]/CLK] vertices] 0] rise]
      if {![dict exists $sample_times $clock slow]} continue
      set candidate [expr {[sta::time_sta_ui [dict get $sample_times $clock slow]] - $mean}]
      if {abs($candidate) < abs($best_offset)} {
        set best $net
        set best_offset $candidate
      }
    }
    if {$best ne "" && abs($best_offset) <= $tolerance_ps && abs($offset) - abs($best_offset) >= $tolerance_ps / 2.0} {
      puts [format "port register %s: %+.1f ps from the mean, moved to %s at %+.1f ps" $name $offset [$best getName] $best_offset]
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    } else {
      puts [format "port register %s: %+.1f ps from the mean, no leaf within reach is within the tolerance" $name $offset]
    }
  }
  return $moved
}

# A clock gate whose port registers are clocked on average more than
# tolerance_ps from their clock's mean at SS takes its clock from the net of
# the same source within reach_um whose loads see the arrival that brings
# them nearest the mean. A gate's registers cannot move to another leaf, and
# the tree stage's splits put the storage input's skid gate six repeaters
# down a trunk, its 513 registers 112 ps late (run 40).
proc rebalance_clock_gates {tolerance_ps reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set means {}
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] slow]
  }

  # Port registers by the gate that clocks them
  set gates {}
  foreach clock_pin [port_registers] {
    set name [[$clock_pin getInst] getName]
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/CLK] vertices] 0] rise]
    if {[dict size $times] != 1} continue
    set clock [lindex [dict keys $times] 0]
    if {![dict exists $times $clock slow]} continue
    set gate [$block findInst [clock_source [$clock_pin getNet]]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} continue
    dict lappend gates [$gate getName] [expr {[sta::time_sta_ui [dict get $times $clock slow]] - [dict get $means $clock]}]
  }

  # Buffered tree nets and the arrival at their loads
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match *_clock_* [$net getName]]} continue
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        break
      }
    }
    if {$load eq ""} continue
    set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict size $times] != 1} continue
    set clock [lindex [dict keys $times] 0]
    if {![dict exists $times $clock slow]} continue
    lappend nets $net [sta::time_sta_ui [dict get $times $clock slow]]
  }

  set moved 0
  dict for {name offsets} $gates {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {abs($offset) <= $tolerance_ps} continue
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set current [$clock_pin getNet]
    set source [clock_source $current]
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/CLK] vertices] 0] rise]
    set arrival [sta::time_sta_ui [dict get [lindex [dict values $times] 0] slow]]
    lassign [$clock_pin getAvgXY] found x y
    set best ""
    set best_offset $offset
    foreach {net net_arrival} $nets {
      if {$net eq $current || [clock_source $net] ne $source} continue
      set near 0
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        if {abs($px - $x) + abs($py - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} continue
      set candidate [expr {$offset + $net_arrival - $arrival}]
      if {abs($candidate) < abs($best_offset)} {
        set best $net
        set best_offset $candidate
      }
    }
    if {$best ne "" && abs($best_offset) <= $tolerance_ps && abs($offset) - abs($best_offset) >= $tolerance_ps / 2.0} {
      puts [format "clock gate %s: %d port registers %+.1f ps from the mean, moved to %s at %+.1f ps" \
        $name [llength $offsets] $offset [$best getName] $best_offset]
      $clock_pin disconnect
      $clock_pin connect $best
      incr moved
    } else {
      puts [format "clock gate %s: %d port registers %+.1f ps from the mean, no net within reach is within the tolerance" \
        $name [llength $offsets] $offset]
    }
  }
  return $moved
}
