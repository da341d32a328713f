# Top floorplan: die from the slice outline, slices, reserved tracks and pins by region

source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_slow {
  read_liberty $lib
}
read_verilog $results/1_synth.v
link_design $design
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

# Row step. The far row sits a whole number of cell rows and reserved-track
# periods above the near row, so the step is their least common multiple
# (8.64 um for 0.27 um rows and a 0.192 um period).
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [$site getHeight]
set period [dbu $reserved_period]
set row_step [expr {$row_height * $period / [gcd $row_height $period]}]

# Slice outline and the die derived from it
set slice_master [[ord::get_db] findMaster port_slice]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set row_offset [snap_up [expr {$slice_height + [dbu $channel_min]}] $row_step]
set channel [expr {$row_offset - $slice_height}]
if {$channel > [dbu $channel_max]} {
  error "channel between the slice rows is [um $channel] um, above $channel_max um"
}
set step_x [dbu $grid_x]
set margin_x [snap_up [dbu $edge_margin] $step_x]
set spine [snap_up [dbu $spine_width] $step_x]
set margin_y $row_step
set die_width [expr {2 * ($margin_x + $slice_width) + $spine}]
set die_height [expr {2 * $margin_y + $row_offset + $slice_height}]
set inset [dbu $core_margin]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $inset] [um $inset] [um [expr {$die_width - $inset}]] [um [expr {$die_height - $inset}]]]
source $platform/openRoad/make_tracks.tcl

# Slices. The master has its spine edge west and its MAC edge east, so the
# west column is mirrored about the y axis. Every origin stays on the row
# step in y, which keeps the reserved tracks of all four slices aligned.
set west_x $margin_x
set east_x [expr {$margin_x + $slice_width + $spine}]
set near_y $margin_y
set far_y [expr {$margin_y + $row_offset}]
set placement [list \
  u_slice0 MY $west_x $far_y \
  u_slice1 R0 $east_x $far_y \
  u_slice2 MY $west_x $near_y \
  u_slice3 R0 $east_x $near_y]
foreach {name orient x y} $placement {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no slice instance $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Reserved M6 tracks. Chip-level buses cross the engine on every third M6
# track, so the top routes nothing on them, over the slices or the spine.
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set half_width [expr {[$reserved getWidth] / 2}]
for {set y [dbu $reserved_offset]} {$y < $die_height} {incr y $period} {
  odb::dbObstruction_create $block $reserved 0 [expr {$y - $half_width}] $die_width [expr {$y + $half_width}]
}

# Pins by region: storage and the main clock at the south end of the spine,
# management and scan at the north end, each MAC beside its slice's MAC edge
set spine_middle [expr {$die_width / 2}]
set south_half [expr {[dbu $pin_south_width] / 2}]
set north_half [expr {[dbu $pin_north_width] / 2}]
set_io_pin_constraint -region bottom:[um [expr {$spine_middle - $south_half}]]-[um [expr {$spine_middle + $south_half}]] \
  -pin_names [get_ports $pins_south]
set_io_pin_constraint -region top:[um [expr {$spine_middle - $north_half}]]-[um [expr {$spine_middle + $north_half}]] \
  -pin_names [get_ports $pins_north]
foreach {port edge y} [list mac0 left $far_y mac1 right $far_y mac2 left $near_y mac3 right $near_y] {
  set_io_pin_constraint -region $edge:[um $y]-[um [expr {$y + $slice_height}]] -pin_names [get_ports ${port}_*]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

set report [open $results/2_1_floorplan.txt w]
puts $report "slice_um [um $slice_width] x [um $slice_height]"
puts $report "die_um [um $die_width] x [um $die_height]"
puts $report "spine_um [um $spine]"
puts $report "channel_um [um $channel]"
puts $report "row_offset_um [um $row_offset]"
puts $report "row_step_um [um $row_step]"
foreach {name orient x y} $placement {
  puts $report "$name $orient [um $x] [um $y]"
}
close $report

write_db $results/2_1_floorplan.odb
