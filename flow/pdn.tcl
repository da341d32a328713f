# Taps and power grid

set input_db 2_4_scan.odb
source flow/load.tcl

# Taps, with rows cut around the macros. Slivers left between macros that
# stand back to back are dropped, since no tap would fit there.
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid up to M5. pdngen keeps a via's enclosure inside the crossing,
# which a single-track M6 strap can't give, so M6 is added below.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
# The two rails of a row run on top of each other, so a cut every site
# would put about a million V1 cuts in the slice, which slows the router
# and adds nothing to the drop. One cut every rail_cut_pitch is enough.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch $rail_cut_pitch
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins are M4 rails under the M5 straps
define_pdn_grid -name sram -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M6 straps and pins. Each strap is one track wide, VSS and VDD in the two
# free tracks between reserved ones, so that no supply shape covers a
# reserved track. Every crossing with an M5 strap gets two cuts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set via [odb::dbVia_create $block m5_m6_pair]
set params [odb::dbViaParams]
$params setCutLayer [[ord::get_db_tech] findLayer V5]
$params setBottomLayer [[ord::get_db_tech] findLayer M5]
$params setTopLayer $layer
$params setXCutSize 24
$params setYCutSize 32
$params setXCutSpacing [expr {round($m6_cut_pitch * $dbu) - 24}]
$params setNumCutCols 2
$params setNumCutRows 1
$params setXBottomEnclosure 0
$params setYBottomEnclosure 11
$params setXTopEnclosure 11
$params setYTopEnclosure 0
$via setViaParams $params
set half_width [expr {round($m6_width * $dbu / 2)}]
set track [expr {round($reserved_period * $dbu / 3)}]
set period [expr {round($reserved_period * $dbu)}]
set first [expr {round($reserved_offset * $dbu) + $track}]
set first [expr {$first + (([$core yMin] - $first + $period - 1) / $period) * $period}]
set pitch [expr {round($m6_pitch * $dbu)}]
foreach name {VSS VDD} shift [list 0 $track] {
  set net [$block findNet $name]
  set term [odb::dbBTerm_create $net $name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  $term setSpecial
  set pin [odb::dbBPin_create $term]
  $pin setPlacementStatus FIRM
  set m5 {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend m5 $box
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  for {set y [expr {$first + $shift}]} {$y + $half_width < [$core yMax]} {incr y $pitch} {
    set crossings {}
    foreach strap $m5 {
      if {$y > [$strap yMin] && $y < [$strap yMax]} {
        lappend crossings [expr {([$strap xMin] + [$strap xMax]) / 2}]
      }
    }
    if {![llength $crossings]} continue
    odb::dbSBox_create $swire $layer [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
    odb::dbBox_create $pin $layer [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}]
    foreach x $crossings {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
}

# No M6 supply shape may touch a reserved track
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set period [expr {round($reserved_period * $dbu)}]
set offset [expr {round($reserved_offset * $dbu)}]
set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} continue
      set phase [expr {([$box yMin] - $offset) % $period}]
      set low [expr {[$box yMin] - $offset - $phase}]
      foreach track [list $low [expr {$low + $period}]] {
        if {[$box yMax] + $keep > $track + $offset && [$box yMin] - $keep < $track + $offset} {
          error "[$net getName] has an M6 shape at y [expr {[$box yMin] / double($dbu)}] on a reserved track"
        }
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_5_pdn.odb
file copy -force $results/2_5_pdn.odb $results/2_floorplan.odb
