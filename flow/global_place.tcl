# Timing-driven global placement

set input_db 2_floorplan.odb
source flow/load.tcl

set_dont_use $flow_dont_use
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5

global_placement -timing_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

global_connect

write_db $results/3_1_global.odb
