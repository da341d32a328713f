# Clock tree helpers: the slice's insertion delay, clock buffers by OpenDB,
# and clock arrivals at single pins

source flow/port_clocks.tcl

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
