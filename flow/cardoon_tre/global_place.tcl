# Global placement of the top's own cells around the fixed slices

set input_db 2_floorplan.odb
source flow/load.tcl

set_dont_use $synth_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

write_db $results/3_1_global.odb
