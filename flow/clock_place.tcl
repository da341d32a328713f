# Placement of the clock tree's buffers at the tree stage.
#
# relocate_clock_buffers: the tree builder left the second level of the
# output registers' gated tree 45 um west of every one of its loads (two of
# its own dummy loads stood beside them), and the routed slice then clocked the north
# half's MAC output registers up to 134 ps after the port registers' mean
# (run 36's sign-off, Read path record). Bottom-up, each buffer whose loads'
# centre lies more than the given span from it moves to that centre.
#
# place_clock_buffers_first: each clock buffer is then put on the legal site
# nearest to its place, clear of fixed cells, macros and the other clock
# buffers with the legalizer's padding, and held FIRM while the logic is
# legalized around it, so that the logic and not the tree gives way.

proc place_clock_buffers_first {block pad_sites} {
  set rows [$block getRows]
  set row0 [lindex $rows 0]
  set site [$row0 getSite]
  set site_w [$site getWidth]
  set row_h [$site getHeight]
  # row segments by their y origin (macros split the rows)
  set row_at [dict create]
  foreach row $rows {
    lassign [$row getOrigin] rx ry
    set box [$row getBBox]
    dict lappend row_at $ry [list $row [$box xMin] [$box xMax]]
  }
  set row_ys [lsort -integer [dict keys $row_at]]
  # blocked intervals per row: fixed cells and macros, with the padding
  # that the legalizer gives every cell
  set pad [expr {$pad_sites * $site_w}]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ne "FIRM" && $status ne "LOCKED" && $status ne "FIXED" && ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach ry $row_ys {
      if {$ry + $row_h <= [$box yMin] || $ry >= [$box yMax]} continue
      dict lappend taken $ry [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }
  }
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {[[$out getNet] getSigType] ne "CLOCK"} continue
    lappend buffers $inst
  }
  set placed 0
  set moved_far 0
  foreach inst $buffers {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x0 y0
    # nearest rows first, then sites along each row outwards
    set order [lsort -integer -index 1 [lmap ry $row_ys {list $ry [expr {abs($ry - $y0)}]}]]
    set done 0
    foreach pair [lrange $order 0 5] {
      set ry [lindex $pair 0]
      # the segment nearest to the builder's x
      set best {}
      set best_d {}
      foreach segment [dict get $row_at $ry] {
        lassign $segment row xmin xmax
        set d [expr {$x0 < $xmin ? $xmin - $x0 : ($x0 > $xmax ? $x0 - $xmax : 0)}]
        if {$best eq "" || $d < $best_d} { set best $segment; set best_d $d }
      }
      lassign $best row xmin xmax
      set base [expr {$xmin + round(double(min(max($x0, $xmin), $xmax) - $xmin) / $site_w) * $site_w}]
      set blocked {}
      if {[dict exists $taken $ry]} { set blocked [dict get $taken $ry] }
      for {set k 0} {$k <= 200 && !$done} {incr k} {
        foreach sign {1 -1} {
          set x [expr {$base + $sign * $k * $site_w}]
          if {$x - $pad < $xmin || $x + $width + $pad > $xmax} continue
          set clear 1
          foreach span $blocked {
            lassign $span a b
            if {$x - $pad < $b && $x + $width + $pad > $a} { set clear 0; break }
          }
          if {!$clear} continue
          $inst setOrient [$row getOrient]
          $inst setLocation $x $ry
          $inst setPlacementStatus FIRM
          dict lappend taken $ry [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
          if {abs($x - $x0) + abs($ry - $y0) > 10 * $row_h} { incr moved_far }
          set done 1
          break
        }
      }
      if {$done} break
    }
    if {$done} { incr placed } else { puts "clock buffer [$inst getName]: no free site near its place" }
  }
  puts "clock buffers placed first: $placed of [llength $buffers], $moved_far of them over ten rows from the builder's place"
  return $buffers
}

proc release_clock_buffers {buffers} {
  foreach inst $buffers {
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
  }
}

proc relocate_clock_buffers {block span_um} {
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$span_um * $dbu}]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {[[$out getNet] getSigType] ne "CLOCK"} continue
    if {[string match clkload* [$inst getName]]} continue
    lappend buffers $inst
  }
  # depth above the registers: a buffer's loads are done before it
  set depth [dict create]
  proc buffer_depth {inst depth_var} {
    upvar $depth_var depth
    set name [$inst getName]
    if {[dict exists $depth $name]} { return [dict get $depth $name] }
    set d 0
    foreach it [[[$inst findITerm Y] getNet] getITerms] {
      if {![$it isInputSignal]} continue
      set load [$it getInst]
      if {[string match BUF* [[$load getMaster] getName]] && ![string match clkload* [$load getName]]} {
        set out [$load findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          set d [expr {max($d, [buffer_depth $load depth] + 1)}]
        }
      }
    }
    dict set depth $name $d
    return $d
  }
  set order [lsort -integer -index 1 [lmap inst $buffers {list $inst [buffer_depth $inst depth]}]]
  set moved 0
  foreach pair $order {
    set inst [lindex $pair 0]
    set xs 0; set ys 0; set n 0
    set dummies {}
    foreach it [[[$inst findITerm Y] getNet] getITerms] {
      if {![$it isInputSignal]} continue
      if {[string match clkload* [[$it getInst] getName]]} { lappend dummies [$it getInst]; continue }
      lassign [$it getAvgXY] - x y
      incr xs $x; incr ys $y; incr n
    }
    if {$n == 0} continue
    set cx [expr {$xs / $n}]
    set cy [expr {$ys / $n}]
    lassign [$inst getLocation] x0 y0
    if {abs($cx - $x0) + abs($cy - $y0) <= $span} continue
    $inst setLocation $cx $cy
    foreach dummy $dummies { $dummy setLocation $cx $cy }
    incr moved
  }
  puts "clock buffers moved to their loads' centre: $moved of [llength $buffers]"
}
