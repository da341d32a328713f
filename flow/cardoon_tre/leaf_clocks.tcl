# Clock leaves in the top's ECO: port register moves that stay beside their
# new leaf's loads, and splits of a slow net's clock sinks that keep their
# skew

# Each port register's clock pin, the net that it is on and its clock's
# offset from the mean at SS (ps), read on the nets' extracted wire. A pin
# that the clock does not reach gets no offset.
proc port_register_nets {} {
  set mean [mean_clock_arrival $::clock_port slow]
  set nets {}
  foreach clock_pin [port_registers] {
    set name [[$clock_pin getInst] getName]
    set offset ""
    if {![catch {pin_clock_arrival $name/CLK slow} arrival]} {
      set offset [expr {$arrival - $mean}]
    }
    dict set nets $clock_pin [list [$clock_pin getNet] $offset]
  }
  return $nets
}

# A port register that a rebalance moved onto a net none of whose earlier
# loads lies within near_um of it goes back to the net that it came from.
# The rebalance tests only the reach from the new net's driver and from one
# of its registers: run 48's structure pass moved s_axis_tready and
# u_ingress.beat_valid, near (175, 15) um, onto clknet_leaf_44_clk_regs,
# whose other loads lie near (161, 73) um. That leaf then routed at 77.0 ps
# at SS, the timing pass split it, and sign-off found beat_valid clocked
# about 200 ps after the leaf's own registers (setup -83.4 ps at SS) and
# s_axis_tready 180.8 ps from the mean. A register that its own net leaves
# more than far_ps from the mean keeps even a far move, since sign-off
# would find it there (run 48's structure pass moved u_mgmt's speed[7] of
# port 1 from +82.8 ps onto a net whose loads lay 70.3 um away, and that
# net stayed within the limit). Returns the names of the nets that
# registers were moved back from.
proc keep_near_moves {before near_um far_ps} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved {}
  dict for {clock_pin entry} $before {
    if {[$clock_pin getNet] ne [lindex $entry 0]} {
      dict set moved $clock_pin $entry
    }
  }
  set rejected {}
  dict for {clock_pin entry} $moved {
    lassign $entry old offset
    set new [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found x y
    set nearest 1e30
    foreach iterm [$new getITerms] {
      if {[$iterm isOutputSignal] || [dict exists $moved $iterm]} continue
      lassign [$iterm getAvgXY] found lx ly
      set nearest [expr {min($nearest, abs($lx - $x) + abs($ly - $y))}]
    }
    set nearest [expr {$nearest / double($dbu)}]
    if {$nearest <= $near_um} continue
    set name [[$clock_pin getInst] getName]
    # The offset is the one read before the move: read again after a move
    # and a move back, run 49's structure pass found s_axis_credit[3],
    # s_axis_tready, skid_valid and beat_valid all at +5.6 ps, which had
    # read +29.1 to +31.9 ps before
    if {$offset ne "" && abs($offset) > $far_ps} {
      puts [format "port register %s: keeps its move to %s, whose nearest earlier load lies %.1f um away, since its own net left it at %+.1f ps" \
        $name [$new getName] $nearest $offset]
    } else {
      puts [format "port register %s: moved back from %s, whose nearest earlier load lies %.1f um away" \
        $name [$new getName] $nearest]
      lappend rejected [$new getName]
      $clock_pin disconnect
      $clock_pin connect $old
    }
  }
  return $rejected
}

# rebalance_port_registers with every move kept near its new net's loads:
# a round moves registers back from nets that are too far, and the next
# round passes over those nets, so that a register can take a nearer one.
# Returns {moved undone}.
proc rebalance_port_registers_near {tolerance_ps reach_um near_um far_ps corner {exclude {}}} {
  set moved 0
  set undone 0
  for {set round 0} {$round < 4} {incr round} {
    set before [port_register_nets]
    set count [rebalance_port_registers $tolerance_ps $reach_um $corner $exclude]
    set rejected [keep_near_moves $before $near_um $far_ps]
    incr moved [expr {$count - [llength $rejected]}]
    incr undone [llength $rejected]
    if {![llength $rejected]} break
    foreach name $rejected {
      dict set exclude $name 1
    }
  }
  return [list $moved $undone]
}

# A clock sink: a load that is not a buffer, an inverter or a delay cell of
# the tree driving further loads (a register, a clock gate, a macro or a
# slice). The tree's dummy loads, inverters whose output is left open,
# count as sinks.
proc clock_sink {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
    return 1
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    if {[llength [[$output getNet] getITerms]] > 1 || [llength [[$output getNet] getBTerms]]} {
      return 0
    }
  }
  return 1
}

# The clock sinks of a net that lie more than min_um from its driver are
# split into clusters, each behind one buffer at its centre, and every one
# of these buffers is driven straight from the net's driver, so that each
# of those sinks gains one buffer. A cluster starts at the sink farthest
# from the driver and takes up to fanout sinks within span (um) of it. On a
# slow leaf min_um is 0, so that the nearest cluster gets its buffer too and
# the leaf keeps its skew. split_long_net instead leaves the nearest group
# on the driver and chains the far groups through their group buffers and
# repeaters, which on run 48's clknet_leaf_44_clk_regs put the far group
# about 200 ps after the near one.
# With sibling set and a buffer driving the net, each cluster's buffer is
# driven from that buffer's input net instead and stands halfway between
# that buffer and the cluster: a sibling of the net's driver, so that its
# sinks stay at the same depth of the tree. Driven from the net's own
# driver, run 50's two cluster buffers on clknet_leaf_43_clk_regs read
# their input 16 ps late on the 40 um wire from the BUFx24, with a 58 ps
# edge that made the buffer itself take 37 ps at SS, and sign-off found
# their five port registers 54.9 ps after the mean (at most 42.65).
# Returns the count of buffers added.
proc split_far_sinks {net span fanout buffer keep_out min_um {sibling 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[$iterm isOutputSignal]} {
      set driver $point
      set driver_inst [$iterm getInst]
    } elseif {[clock_sink $iterm]} {
      lappend loads [list [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] {*}$point]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    return 0
  }
  lassign $driver dx dy
  set parent ""
  if {$sibling && [string match BUF* [[$driver_inst getMaster] getName]]} {
    set parent [[$driver_inst findITerm A] getNet]
  }
  set far {}
  foreach load $loads {
    lassign $load pin x y
    if {abs($x - $dx) + abs($y - $dy) > $min_um} {
      lappend far $load
    }
  }
  set loads $far
  set added 0
  while {[llength $loads]} {
    set ranked {}
    foreach load $loads {
      lassign $load pin x y
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] {*}$load]
    }
    lassign [lindex [lsort -real -decreasing -index 0 $ranked] 0] distance seed sx sy
    set by_seed {}
    foreach load $loads {
      lassign $load pin x y
      lappend by_seed [list [expr {abs($x - $sx) + abs($y - $sy)}] {*}$load]
    }
    set pins {}
    set cx 0.0
    set cy 0.0
    set rest {}
    foreach entry [lsort -real -index 0 $by_seed] {
      lassign $entry distance pin x y
      if {$distance <= $span && [llength $pins] < $fanout} {
        lappend pins $pin
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      } else {
        lappend rest [list $pin $x $y]
      }
    }
    set count [llength $pins]
    set cx [expr {$cx / $count}]
    set cy [expr {$cy / $count}]
    if {$parent ne "" && $parent ne "NULL"} {
      set cx [expr {($cx + $dx) / 2.0}]
      set cy [expr {($cy + $dy) / 2.0}]
    }
    set centre [keep_outside [list $cx $cy] $keep_out]
    set name [$net getName]_split$added
    for {set index 1} {[[ord::get_db_block] findInst $name] ne "NULL"} {incr index} {
      set name [$net getName]_split${added}_$index
    }
    set inst [insert_buffer -buffer_cell $buffer -load_pins $pins -location $centre -buffer_name $name]
    if {$parent ne "" && $parent ne "NULL"} {
      set input [[sta::sta_to_db_inst $inst] findITerm A]
      $input disconnect
      $input connect $parent
    }
    lappend ::split_buffers [get_full_name $inst]
    incr added
    set loads $rest
  }
  return $added
}
