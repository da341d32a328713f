# Legal placement and rerouting around the cells that an ECO adds or changes

# Place, master and orientation of each cell
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $states
}

# Cells that are new, or moved or resized since the states were taken
proc changed_cells {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend changed $inst
  }
  return $changed
}

# Legal placement in which only new and changed cells move
proc place_changed {block before pad} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $pad -right $pad
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets of the given cells, added to a dictionary by name
proc add_cell_nets {nets cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Detailed route of an ECO. A new cell can take the access point of a pin
# beside it whose net was not touched, and the router then stops (DRT-1231:
# a pin without access point). The nets of the pins that it names lose
# their wires and the router runs again, up to attempts times.
proc route_eco {drc_file iterations attempts} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    # The error carries only the message's number; the pins' names are in
    # the router's output, which tee keeps as well as prints (tee runs the
    # command in its own scope, so the words are given as a list)
    set route_output ""
    if {![catch {tee -variable route_output [list detailed_route -output_drc $drc_file \
          -droute_end_iter $iterations -verbose 1]} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_output]
    if {$attempt >= $attempts || ![llength $pins]} {
      error $message
    }
    foreach {match pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "ECO route: no instance $inst_name ($message)"
      }
      set net [[$inst findITerm $term_name] getNet]
      puts "ECO route, attempt $attempt: $pin had no access point, [$net getName] is routed again"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}

# Route the whole design again after an ECO: every signal wire is
# destroyed, the global router starts afresh and the detailed router from
# its guides. Clock nets keep their wires, so that the tree's parasitics,
# which the ECO's hold repair read, stay as they were, unless they are among
# the touched nets (those of new, moved or resized cells). At the top the
# incremental route of 2,557 touched nets took 33 and 31 minutes for its
# first two iterations (10,277 and 576 violations) and then stopped on a pin
# without access point (DRT-1231), and its restart began again at 10,668
# violations (run 30); the route of the whole top took 71 minutes to no
# violation (run 32).
proc reroute_all {touched drc_file iterations congestion_iterations congestion_file} {
  set block [ord::get_db_block]
  set count 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
      incr kept
      continue
    }
    odb::dbWire_destroy $wire
    incr count
  }
  puts "ECO: $count routed nets are routed again, $kept clock nets keep their wires"
  # No timing-driven routing: with parasitics loaded, the router's slack
  # estimate for its critical nets ran the timing engine in every maze round
  # (FastRouteCore::CalculatePartialSlack), and the slice's route of all nets
  # had not ended after 17 minutes
  global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $congestion_file -critical_nets_percentage 0
  detailed_route -output_drc $drc_file -droute_end_iter $iterations -verbose 1
}
