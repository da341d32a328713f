# LEF abstract of the routed top for the chip

source $::env(FLOW_CONFIG)
read_db $::env(DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# The top routes signals up to M7 and power on M8 and M9, and its supply
# pins are the M9 straps
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

proc um {value} {
  global dbu
  return [format %.4f [expr {double($value) / $dbu}]]
}

# Rectangles of base less every hole, as bands between the holes' x edges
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

# Pin shapes by pin and layer
set shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set lef [open $::env(OUT) w]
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
    error "top pin $name has no shape"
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
      lassign $rect x0 y0 x1 y1
      puts $lef "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Obstructions: each layer less its pins and their clearance, and on the
# reserved layer only the strips between the reserved tracks. A signal pin
# keeps the wide-metal spacing, as in the slice abstract.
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
      lassign $rect x0 y0 x1 y1
      puts $lef "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
    }
  }
}
puts $lef "  END"
puts $lef "END [$block getName]\n\nEND LIBRARY"
close $lef
