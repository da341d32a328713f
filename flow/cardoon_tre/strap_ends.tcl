# M6 supply straps that end short of a via pad beside their end are drawn on
# to cover it. The grid stage placed the outer cuts of a strap crossing up to
# 0.12 um past a strap's end (now mended there), so that a pad stood a few
# nm from the strap and the deck's M6 end spacing failed (run 27).
proc cover_strap_ends {} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set reach [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set added 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    set pads {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} continue
          lassign [$box getViaXY] vx vy
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq "M6"} {
              lappend pads [list [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
                [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
            }
          }
        } elseif {[$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
        }
      }
    }
    foreach pad $pads {
      lassign $pad px0 py0 px1 py1
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1 swire
        if {$py0 < $sy0 || $py1 > $sy1} continue
        if {$px1 > $sx1 && $px0 <= $sx1 + $reach && $px0 >= $sx0} {
          odb::dbSBox_create $swire $m6 $sx1 $sy0 $px1 $sy1 STRIPE
          incr added
        } elseif {$px0 < $sx0 && $px1 >= $sx0 - $reach && $px1 <= $sx1} {
          odb::dbSBox_create $swire $m6 $px0 $sy0 $sx0 $sy1 STRIPE
          incr added
        }
      }
    }
  }
  return $added
}
