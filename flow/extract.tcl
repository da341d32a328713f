# Parasitics of a routed database, in a session of its own, because
# extraction drops the router's patches from the database in memory and
# nothing may be written from that session afterwards
read_db $::env(INPUT_DB)
set_thread_count $::env(THREADS)
source flow/cut_resistance.tcl
set_cut_resistance $::env(FLOW_HOME)/platforms/asap7
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
