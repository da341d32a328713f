# Taps and the top power grid: rails, M5 and M6 over the spine and the
# margins, M7 over everything and down onto the slices' M6 supply pins, M8
# and M9 for power

set input_db 2_2_scan.odb
source flow/load.tcl

# Rows only in the spine and beside the MAC edges. Each slice's column,
# halo included, loses its rows over the whole core height, so no cell lies
# in the bands above and below the slices or in the channel beside the
# spine, where a net to the spine would have to cross a slice with only M7
# free. Placement blockages there made the placer fail in the channel region.
set block [ord::get_db_block]
set halo [expr {round($slice_halo * [$block getDbUnitsPerMicron])}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  }
}
foreach row [$block getRows] {
  set site [$row getSite]
  set step [$site getWidth]
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach column [lsort -unique $columns] {
    lassign $column west east
    set kept {}
    foreach span $spans {
      lassign $span x0 x1
      if {$east <= $x0 || $west >= $x1} {
        lappend kept $span
        continue
      }
      if {$west > $x0} { lappend kept [list $x0 $west] }
      if {$east < $x1} { lappend kept [list $east $x1] }
    }
    set spans $kept
  }
  set name [$row getName]
  set origin [$box xMin]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach span $spans {
    lassign $span x0 x1
    set start [expr {$origin + (($x0 - $origin + $step - 1) / $step) * $step}]
    set count [expr {($x1 - $start) / $step}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_[incr index] $site $start $y $orient HORIZONTAL $count $step
    }
  }
}

# Keep-out and taps, with rows cut by the halo around each slice
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at the slice's pitch. At 2.16 um, the M3 and M4 pads of the M2-to-M5
# stacks were one side of 4,324 markers after the first detailed route's
# first iteration (Top detailed route, section Markers).
# The row strips at the MAC edges are narrower than the M5 and M7 pitches,
# and their rails reach the rest of the grid only through straps inside
# them, so each layer's offset is the first that puts a whole strap pair
# inside every such strip, clear of its ends. Without M7 there, cells at
# the MAC edge hung on 80 um of M5 and dropped 460 mV.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set narrow {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < round($m5_pitch * $dbu)} {
    lappend narrow [list [$box xMin] [$box xMax]]
  }
}
set narrow [lsort -unique $narrow]
proc strip_offset {layer width spacing pitch} {
  global narrow core dbu grid_x strip_clearance
  set step [expr {round($pitch * $dbu)}]
  set pair [expr {round((2 * $width + $spacing) * $dbu)}]
  set clearance [expr {round($strip_clearance * $dbu)}]
  for {set offset 0} {$offset < $step} {incr offset [expr {round($grid_x / 8 * $dbu)}]} {
    set fits 1
    foreach strip $narrow {
      lassign $strip x0 x1
      set k [expr {int(ceil(double($x0 + $clearance - [$core xMin] - $offset) / $step))}]
      set left [expr {[$core xMin] + $offset + $k * $step}]
      if {$left + $pair > $x1 - $clearance} {
        set fits 0
      }
    }
    if {$fits} {
      return [expr {double($offset) / $dbu}]
    }
  }
  error "no $layer offset puts a strap pair inside every narrow row strip"
}
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [strip_offset M5 $m5_width $m5_spacing $m5_pitch]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [strip_offset M7 $m7_width $m7_spacing $m7_pitch]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset 4.0
# The two rails of a row lie on top of each other. A cut at every site put
# 2.35 million V1 shapes in the top's router, against 0.14 million in the
# slice, whose grid has one cut every rail_cut_pitch (Top detailed route,
# section Markers)
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch $rail_cut_pitch
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: dense M7 straps over each slice land on its M6 supply pins
define_pdn_grid -name slices -macro -cells $macro_masters -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_stripe -grid slices -layer M7 -width $slice_m7_width -spacing $slice_m7_spacing -pitch $slice_m7_pitch -offset $slice_m7_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# pdngen puts an M7-to-M8 via on the 20 nm where an M7 strap of the south
# margin ends inside the lowest M8 strap, and its cuts then stand 12 nm past
# the M8 edge (V7.AUX.1, run 41). Such vias are removed: the M7 pieces keep
# their vias to M6, and check_power_grid below proves both nets whole.
foreach name {VDD VSS} {
  set straps {M7 {} M8 {}}
  set vias {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M7"} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] in {M7 M8}} {
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set removed 0
  foreach via $vias {
    foreach layer {M7 M8} {
      set covered 0
      foreach strap [dict get $straps $layer] {
        lassign $strap x0 y0 x1 y1
        if {[$via xMin] >= $x0 && [$via xMax] <= $x1 && [$via yMin] >= $y0 && [$via yMax] <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        odb::dbSBox_destroy $via
        incr removed
        break
      }
    }
  }
  puts "grid: $removed $name vias from M7 to M8 off their straps removed"
}

# M6 straps between M5 and M7 are drawn here. Only the two free tracks
# between reserved ones can carry them, at minimum width, and pdngen neither
# keeps such straps beside the reserved-track blockages nor builds a via
# onto them, so the kit's single-cut vias are placed at every crossing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]
set track_pitch [$m6 getPitch]
set strap_period [expr {14 * round($reserved_period * $dbu)}]
set core [$block getCoreArea]

set keep_outs {}
set halo [expr {round($slice_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc straps {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

set first_track [expr {round($reserved_offset * $dbu)}]
foreach {name track} {VDD 1 VSS 2} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set m5_straps [straps $net M5]
  set m7_straps [straps $net M7]
  set start [expr {$first_track + $track * $track_pitch}]
  while {$start < [$core yMin] + $half_width} {
    incr start $strap_period
  }
  for {set y $start} {$y + $half_width <= [$core yMax]} {incr y $strap_period} {
    set spans [list [list [$core xMin] [$core xMax]]]
    foreach box $keep_outs {
      lassign $box kx0 ky0 kx1 ky1
      if {$y + $half_width <= $ky0 || $y - $half_width >= $ky1} continue
      set kept {}
      foreach span $spans {
        lassign $span x0 x1
        if {$kx1 <= $x0 || $kx0 >= $x1} {
          lappend kept $span
          continue
        }
        if {$kx0 > $x0} { lappend kept [list $x0 $kx0] }
        if {$kx1 < $x1} { lappend kept [list $kx1 $x1] }
      }
      set spans $kept
    }
    foreach span $spans {
      lassign $span x0 x1
      odb::dbSBox_create $swire $m6 $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] STRIPE
      foreach {via cut_offsets straps} [list VIA56 {-36 36} $m5_straps VIA67 {-192 -64 64 192} $m7_straps] {
        set tech_via [$tech findVia $via]
        # The outer cuts' M6 pads must lie on the strap: where they passed its
        # end by a few nm, the deck's M6 end spacing failed (run 27)
        set pad 0
        foreach via_box [$tech_via getBoxes] {
          if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq "M6"} {
            set pad [expr {max($pad, [$via_box xMax], -[$via_box xMin])}]
          }
        }
        set reach [expr {[tcl::mathfunc::max {*}[lmap offset $cut_offsets {expr {abs($offset)}}]] + $pad}]
        foreach strap $straps {
          lassign $strap sx0 sy0 sx1 sy1
          if {$sy0 > $y || $sy1 < $y} continue
          set middle [expr {($sx0 + $sx1) / 2}]
          if {$middle < $x0 + $reach || $middle > $x1 - $reach} continue
          foreach offset $cut_offsets {
            odb::dbSBox_create $swire $tech_via [expr {$middle + $offset}] $y STRIPE
          }
        }
      }
    }
  }
}

# Both nets whole, from the M9 pins down to every rail and slice pin
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_3_pdn.odb
file copy -force $results/2_3_pdn.odb $results/2_floorplan.odb
