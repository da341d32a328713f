# Port buffers and electrical repair

set input_db 3_2_scan.odb
source flow/load.tcl

set_dont_use $dont_use
estimate_parasitics -placement

# scan_en is held low by case analysis, which hides it from buffer_ports and
# its fan-out from the repair. Lift it while the scan enable tree is built.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
set_case_analysis 0 [get_ports scan_en]

global_connect

write_db $results/3_3_resized.odb
