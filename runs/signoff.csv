name,figure,value
mud,bench_subframe_cycles,36119
mud,cell_area_um2,9967.46
mud,core_area_um2,41362.9
mud,die_area_um2,42270.3
mud,excepted_endpoints,532
mud,exceptions,18
mud,hold_slack_ns,0.003267
mud,max_delays_ns,10.941
mud,period_ns,0.941
mud,power_mw,33.3062
mud,setup_slack_ns,0.001904
mud,synth_cells,66292
mud,timed_endpoints,34882
mud,wire_length_um,507887
