# Detailed placement

set input_db 3_3_resized.odb
source flow/load.tcl

set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $results/3_place.odb
