# Slew repair by hand on routed parasitics, for the ECO stages of both levels

# Load pins over their slew limit, from the timer's violator report
proc slew_violators {} {
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {![llength $pin]} {
        error "slew violators: no pin $name"
      }
      lappend pins $pin
    }
  }
  return $pins
}

# A net whose routed slew breaks the limit is split by hand: its loads, in
# order of distance from the driver, go into groups no wider than span (um),
# and a buffer at each far group's centre drives that group and the next
# group's buffer. A net whose loads all lie within span is split by fanout
# instead, or, with few loads, gets a buffer beside its driver.
# repair_design alone left such nets over the limit: its estimate for a net
# that it buffered counted 100 um of M2 and M3 with their vias as one
# straight wire, and the routed slew came back at 891 ps.
# Repeaters on the wire from a buffer at from (um) back towards to, so that
# no stretch is longer than hop; returns the input pin that to must drive
proc repeat_hop {pin from to hop buffer name {keep_out {}}} {
  lassign $from fx fy
  lassign $to tx ty
  set count [expr {int(ceil((abs($tx - $fx) + abs($ty - $fy)) / $hop)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set inst [insert_buffer -buffer_cell $buffer -load_pins [list $pin] -buffer_name $name$index \
      -location [keep_outside [list [expr {$fx + ($tx - $fx) * $fraction}] [expr {$fy + ($ty - $fy) * $fraction}]] $keep_out]]
    lappend ::split_buffers [get_full_name $inst]
    incr ::split_repeaters
    set pin [$inst find_pin A]
  }
  return $pin
}

# A point (um) moved out of every box of keep_out that holds it, to the
# nearest edge
proc keep_outside {point keep_out} {
  lassign $point x y
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  }
  return [list $x $y]
}

proc split_long_net {net span fanout buffer {hop 0} {keep_out {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    # The database keeps the brackets of a flattened name escaped, as the
    # timer's patterns want them
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver [list {*}$xy [[$iterm getInst] getName]]
    } else {
      lappend loads [list $name {*}$xy]
    }
  }
  # Nets that a split has just made, and nets on ports, are left alone
  if {$driver eq "" || [llength [$net getBTerms]] || [lindex $driver 2] in $::split_buffers} {
    return 0
  }
  lassign $driver dx dy
  set driver [lrange $driver 0 1]
  set ranked {}
  foreach load $loads {
    lassign $load name x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $name $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set groups {}
  set group {}
  set start 0
  foreach load $ranked {
    if {[llength $group] && [lindex $load 0] - $start > $span} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set start [lindex $load 0]
    }
    lappend group $load
  }
  lappend groups $group
  # The driver keeps the nearest group if that starts within span of it
  set last [expr {[lindex $groups 0 0 0] <= $span}]
  if {[llength $groups] == $last} {
    # All loads lie within span: a net over the limit by its fanout, as a
    # scan enable branch is, gets a buffer for every fanout loads, in order
    # along the slice's height, each at its group's centre
    if {[llength $loads] <= $fanout} {
      # A short net with few loads: a buffer beside its weak driver
      set pins {}
      foreach load $ranked {
        lappend pins [get_pins [lindex $load 1]]
      }
      lappend ::split_buffers [get_full_name [insert_buffer -buffer_cell $buffer -load_pins $pins \
        -location [keep_outside $driver $keep_out] -buffer_name [$net getName]_drive]]
      return 1
    }
    set groups {}
    set group {}
    foreach load [lsort -real -index 3 $ranked] {
      lappend group $load
      if {[llength $group] == $fanout} {
        lappend groups $group
        set group {}
      }
    }
    if {[llength $group]} {
      lappend groups $group
    }
    set added 0
    foreach group $groups {
      set pins {}
      set sx 0.0
      set sy 0.0
      foreach load $group {
        lappend pins [get_pins [lindex $load 1]]
        set sx [expr {$sx + [lindex $load 2]}]
        set sy [expr {$sy + [lindex $load 3]}]
      }
      set count [llength $group]
      lappend ::split_buffers [get_full_name [insert_buffer -buffer_cell $buffer -load_pins $pins \
        -location [keep_outside [list [expr {$sx / $count}] [expr {$sy / $count}]] $keep_out] -buffer_name [$net getName]_fanout$added]]
      incr added
    }
    return $added
  }
  # From the farthest group in: each buffer takes its group's pins and the
  # input of the buffer beyond it
  # With hop set, as on clock nets, repeaters also go on every stretch
  # between buffers, or from the driver, that is longer than hop.
  set beyond {}
  set beyond_xy {}
  set added 0
  for {set index [expr {[llength $groups] - 1}]} {$index >= $last} {incr index -1} {
    set group [lindex $groups $index]
    set sx 0.0
    set sy 0.0
    foreach load $group {
      set sx [expr {$sx + [lindex $load 2]}]
      set sy [expr {$sy + [lindex $load 3]}]
    }
    set count [llength $group]
    set centre [keep_outside [list [expr {$sx / $count}] [expr {$sy / $count}]] $keep_out]
    if {$hop > 0 && [llength $beyond]} {
      set beyond [repeat_hop $beyond $beyond_xy $centre $hop $buffer [$net getName]_hop${index}_ $keep_out]
    }
    set pins $beyond
    foreach load $group {
      lappend pins [get_pins [lindex $load 1]]
    }
    set name [$net getName]_split$index
    set inst [insert_buffer -buffer_cell $buffer -load_pins $pins -location $centre -buffer_name $name]
    lappend ::split_buffers [get_full_name $inst]
    set beyond [$inst find_pin A]
    set beyond_xy $centre
    if {$beyond eq "NULL"} {
      error "split: buffer [get_full_name $inst] has no pin A"
    }
    incr added
  }
  if {$hop > 0 && [llength $beyond]} {
    repeat_hop $beyond $beyond_xy $driver $hop $buffer [$net getName]_hop_ $keep_out
  }
  return $added
}
