# Timing-driven global placement

set input_db 2_floorplan.odb
source flow/load.tcl

set_dont_use $dont_use

global_placement -timing_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

global_connect

write_db $results/3_1_global.odb
