# Port registers and their clock arrival against the clock's mean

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

# A port register clocked more than tolerance_ps from its clock's mean at the
# corner is moved to the leaf net of the same clock source within reach_um whose
# registers are clocked nearest the mean, if that is within tolerance_ps and
# half of it nearer than before. Nets named in the dict exclude are passed
# over as targets. Splits at the tree stage put the
# register of s_axis_credit[3] 107 ps late at the end of a chain of group
# buffers.
proc rebalance_port_registers {tolerance_ps reach_um corner {exclude {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sample ""
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {$sample eq "" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set sample $iterm
      }
    }
    if {$sample ne "" && $driver ne ""} {
      lappend leaves $net $sample $driver
    }
  }
  set moved 0
  set means {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    dict set means $clock_name [mean_clock_arrival $clock_name $corner]
  }
  foreach clock_pin [port_registers] {
    set inst [$clock_pin getInst]
    set name [$inst getName]
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/CLK] vertices] 0] rise]
    if {[dict size $times] != 1} continue
    set clock [lindex [dict keys $times] 0]
    if {![dict exists $times $clock $corner]} continue
    set mean [dict get $means $clock]
    set offset [expr {[sta::time_sta_ui [dict get $times $clock $corner]] - $mean}]
    if {abs($offset) <= $tolerance_ps} continue
    set source [clock_source [$clock_pin getNet]]
    lassign [$clock_pin getAvgXY] found x y
    set best ""
    set best_offset $offset
    foreach {net sample driver} $leaves {
      if {$net eq [$clock_pin getNet] || [dict exists $exclude [$net getName]]} continue
      lassign [$sample getAvgXY] found sx sy
      if {abs($sx - $x) + abs($sy - $y) > $reach} continue
      # The reach counts from the net's driver too: cfg_speed[45] joined a
      # group net whose sample register lay within reach and whose driver lay
      # 82 um away, and the routed branch put it 155 ps after the mean (run 41)
      lassign [$driver getAvgXY] found dx dy
      if {abs($dx - $x) + abs($dy - $y) > $reach} continue
      if {[clock_source $net] ne $source} continue
      set sample_times [::clock_arrival::at_vertex [lindex [[sta::find_pin [[$sample getInst] getName]/CLK] vertices] 0] rise]
      if {![dict exists $sample_times $clock $corner]} continue
      set candidate [expr {[sta::time_sta_ui [dict get $sample_times $clock $corner]] - $mean}]
      if {abs($candidate) < abs($best_offset)} {
        set best $net
        set best_offset $candidate
      }
    }
    if {$best ne "" && abs($best_offset) <= $tolerance_ps && abs($offset) - abs($best_offset) >= $tolerance_ps / 2.0} {
      puts [format "port register %s: %+.1f ps from the mean, moved to %s at %+.1f ps" $name $offset [$best getName] $best_offset]
      lappend ::moved_clock_nets [$clock_pin getNet] $best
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
# tolerance_ps from their clock's mean at the corner takes its clock from the net of
# the same source within reach_um whose loads see the arrival that brings
# them nearest the mean. A gate's registers cannot move to another leaf, and
# the tree stage's splits put the storage input's skid gate six repeaters
# down a trunk, its 513 registers 112 ps late (run 40).
proc rebalance_clock_gates {tolerance_ps reach_um corner {exclude {}}} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set means {}
  foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]
  }

  # Port registers by the gate that clocks them
  set gates {}
  foreach clock_pin [port_registers] {
    set name [[$clock_pin getInst] getName]
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/CLK] vertices] 0] rise]
    if {[dict size $times] != 1} continue
    set clock [lindex [dict keys $times] 0]
    if {![dict exists $times $clock $corner]} continue
    set gate [$block findInst [clock_source [$clock_pin getNet]]]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} continue
    dict lappend gates [$gate getName] [expr {[sta::time_sta_ui [dict get $times $clock $corner]] - [dict get $means $clock]}]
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
    if {![dict exists $times $clock $corner]} continue
    lappend nets $net [sta::time_sta_ui [dict get $times $clock $corner]]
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
    set arrival [sta::time_sta_ui [dict get [lindex [dict values $times] 0] $corner]]
    lassign [$clock_pin getAvgXY] found x y
    set best ""
    set best_offset $offset
    foreach {net net_arrival} $nets {
      if {$net eq $current || [dict exists $exclude [$net getName]] || [clock_source $net] ne $source} continue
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
      lappend ::moved_clock_nets [$clock_pin getNet] $best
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
