# Floorplan: outline from the synthesized area, tracks and reserved M6 tracks

source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set results $::env(RESULTS)
source $platform/liberty_suppressions.tcl

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [concat $lib_slow $macro_lib] {
  read_liberty $lib
}
read_verilog $results/1_synth.v
link_design $design
read_sdc $sdc_func

# Area to place, with every flop already in its scan twin
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros 0
set flops 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  dict incr flavours [lindex [split [$master getName] _] end]
  if {[string match DFFHQN* [$master getName]]} {
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline
set core_height [expr {$die_height - 2 * $die_margin_y}]
set core_width [expr {($cell_area + $macro_area) / $core_utilization / $core_height}]
set die_width [expr {ceil(($core_width + 2 * $die_margin_x) / $die_width_step) * $die_width_step}]
set die_width [format %.3f $die_width]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_width - $die_margin_x}] [expr {$die_height - $die_margin_y}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $results/2_1_floorplan.txt w]
puts $report "cells [expr {[llength [$block getInsts]] - $macros}]"
puts $report "macros $macros"
puts $report "flops $flops"
puts $report "cells_lvt_rvt_slvt [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "die_um $die_width x $die_height"
puts $report "core_um [format %.3f [expr {[$core dx] / double($dbu)}]] x [format %.3f [expr {[$core dy] / double($dbu)}]]"
puts $report "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
close $report

# Reserved M6 tracks. The top routes its own buses on every third track, so a
# blockage lies on each of them across the whole slice.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set period [expr {round($reserved_period * $dbu)}]
set die [$block getDieArea]
for {set y [expr {round($reserved_offset * $dbu)}]} {$y < [$die yMax]} {incr y $period} {
  odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
}

write_db $results/2_1_floorplan.odb
