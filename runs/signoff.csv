name,figure,value
cardoon_tre,bench_mac_bits_per_cycle,127.83
cardoon_tre,bench_release_interval_cycles,5
cardoon_tre,bench_streamed_bits_per_cycle,126
cardoon_tre,cell_area_um2,7950.91
cardoon_tre,core_area_um2,105438
cardoon_tre,die_area_um2,106846
cardoon_tre,excepted_endpoints,1536
cardoon_tre,exceptions,18
cardoon_tre,hold_slack_ns,-0.026484
cardoon_tre,max_delays_ns,4.853
cardoon_tre,period_ns,0.853
cardoon_tre,power_mw,169.355
cardoon_tre,setup_slack_ns,0.005591
cardoon_tre,synth_cells,31563
cardoon_tre,timed_endpoints,56314
cardoon_tre,wire_length_um,513205
port_slice,bench_mac_bits_per_cycle,127.83
port_slice,bench_release_interval_cycles,5
port_slice,bench_streamed_bits_per_cycle,126
port_slice,cell_area_um2,6244.91
port_slice,core_area_um2,18682.9
port_slice,die_area_um2,19282
port_slice,excepted_endpoints,0
port_slice,exceptions,2
port_slice,hold_slack_ns,0.009681
port_slice,period_ns,0.853
port_slice,power_mw,38.713
port_slice,setup_slack_ns,0.000305
port_slice,synth_cells,33081
port_slice,timed_endpoints,37222
port_slice,wire_length_um,325795
