name,figure,value
port_slice,bench_mac_bits_per_cycle,127.83
port_slice,bench_release_interval_cycles,4
port_slice,bench_streamed_bits_per_cycle,126
port_slice,cell_area_um2,4532.86
port_slice,core_area_um2,11859
port_slice,die_area_um2,12362
port_slice,excepted_endpoints,0
port_slice,exceptions,2
port_slice,hold_slack_ns,0.007051
port_slice,period_ns,0.853
port_slice,power_mw,23.7293
port_slice,setup_slack_ns,0.025725
port_slice,synth_cells,24743
port_slice,timed_endpoints,25018
port_slice,wire_length_um,215523
