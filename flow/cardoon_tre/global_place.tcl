# Channel region, then global placement of the top's own cells around the
# fixed slices

set input_db 2_floorplan.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Channel region: the spine's width, centred between the two slice rows
set halo [expr {round($slice_halo * $dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_west [$core xMin]
set spine_east [$core xMax]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set spine_west [expr {max($spine_west, [$box xMax] + $halo)}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin] - $halo)}]
  }
  lappend rows [list [$box yMin] [$box yMax]]
}
set rows [lsort -unique -integer -index 0 $rows]
set near_top [lindex $rows 0 1]
set far_bottom [lindex $rows end 0]
set channel_middle [expr {($near_top + $far_bottom) / 2}]
set half [expr {round($region_channel_half * $dbu)}]

set region [odb::dbRegion_create $block channel]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $spine_west [expr {$channel_middle - $half}] $spine_east [expr {$channel_middle + $half}]
set group [odb::dbGroup_create $region channel]
set members 0
foreach inst [$block getInsts] {
  set label [string map {\\ {}} [$inst getName]]
  foreach pattern $region_channel {
    if {[string match $pattern $label]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
puts "channel region: $members registers"

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

write_db $results/3_1_global.odb
