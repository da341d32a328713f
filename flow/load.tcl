# Libraries, database and constraints for an OpenROAD stage

source $::env(FLOW_CONFIG)
source flow/libraries.tcl
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

foreach lib [concat $lib_slow $macro_lib] {
  read_liberty $lib
}
read_db $results/$input_db
tee -variable sdc_messages "read_sdc $sdc_func"
source $platform/setRC.tcl
