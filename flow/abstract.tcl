# LEF abstract writer shared by the slice's and the top's abstract scripts.
# The caller sets dbu, and passes the block, its pin shapes by pin name
# ({layer x0 y0 x1 y1} in database units), the layers to obstruct, and the
# reserved layer whose tracks stay free.

proc um {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

# Rectangles of base less every hole: bands between the holes' x edges,
# then the y intervals in each band that no hole covers
proc subtract {base holes} {
  lassign $base x0 y0 x1 y1
  set cuts [list $x0 $x1]
  set inside {}
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hy1 <= $y0 || $hy0 >= $y1 || $hx1 <= $x0 || $hx0 >= $x1} continue
    lappend inside $hole
    lappend cuts [expr {max($hx0, $x0)}] [expr {min($hx1, $x1)}]
  }
  set cuts [lsort -integer -unique $cuts]
  set result {}
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set covered {}
    foreach hole $inside {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx1 <= $left || $hx0 >= $right} continue
      lappend covered [list [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]]
    }
    set bottom $y0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span low high
      if {$low > $bottom} { lappend result [list $left $bottom $right $low] }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} { lappend result [list $left $bottom $right $y1] }
  }
  return $result
}

proc rect_text {rect} {
  lassign $rect x0 y0 x1 y1
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# The abstract: size, pins, and obstructions on every given layer less the
# pins with their clearance. On the reserved layer only the strips between
# the reserved tracks are obstructed, so that chip-level buses can cross. A
# signal pin keeps the spacing that the kit asks next to wide metal, because
# the obstruction counts as wide: with the plain spacing the router found no
# legal access to any pin (DRT-0073).
proc write_abstract {out block shapes obstruction_layers reserved_layer} {
  global abstract_pin_clearance reserved_period reserved_offset dbu
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]

  set lef [open $out w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $lef "MACRO [$block getName]"
  puts $lef "  CLASS BLOCK ;"
  puts $lef "  ORIGIN 0 0 ;"
  puts $lef "  FOREIGN [$block getName] 0 0 ;"
  puts $lef "  SIZE [um $width] BY [um $height] ;"
  puts $lef "  SYMMETRY X Y ;"

  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $shapes $name]} {
      error "[$block getName] pin $name has no shape"
    }
    set use [$bterm getSigType]
    if {$use ni {SIGNAL ANALOG POWER GROUND CLOCK}} {
      set use SIGNAL
    }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    if {$use eq "POWER" || $use eq "GROUND"} {
      puts $lef "    SHAPE ABUTMENT ;"
    }
    puts $lef "    PORT"
    set by_layer {}
    foreach shape [dict get $shapes $name] {
      dict lappend by_layer [lindex $shape 0] [lrange $shape 1 end]
    }
    dict for {layer rects} $by_layer {
      puts $lef "      LAYER $layer ;"
      foreach rect $rects {
        puts $lef "        [rect_text $rect]"
      }
    }
    puts $lef "    END"
    puts $lef "  END $name"
  }

  set clearance [expr {round($abstract_pin_clearance * $dbu)}]
  puts $lef "  OBS"
  foreach name $obstruction_layers {
    set layer [$tech findLayer $name]
    set spacing [$layer getSpacing]
    set holes {}
    dict for {pin list} $shapes {
      set type [[$block findBTerm $pin] getSigType]
      set margin [expr {$type eq "POWER" || $type eq "GROUND" ? $spacing : max($spacing, $clearance)}]
      foreach shape $list {
        if {[lindex $shape 0] ne $name} continue
        lassign $shape - x0 y0 x1 y1
        lappend holes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      }
    }
    set bases {}
    if {$name eq $reserved_layer} {
      set period [expr {round($reserved_period * $dbu)}]
      set keep [expr {[$layer getWidth] / 2 + $spacing}]
      for {set track [expr {round($reserved_offset * $dbu)}]} {$track < $height} {incr track $period} {
        set bottom [expr {max(0, $track + $keep)}]
        set top [expr {min($height, $track + $period - $keep)}]
        if {$top > $bottom} { lappend bases [list 0 $bottom $width $top] }
      }
    } else {
      lappend bases [list 0 0 $width $height]
    }
    puts $lef "    LAYER $name ;"
    foreach base $bases {
      foreach rect [subtract $base $holes] {
        puts $lef "      [rect_text $rect]"
      }
    }
  }
  puts $lef "  END"
  puts $lef "END [$block getName]\n\nEND LIBRARY"
  close $lef
}
