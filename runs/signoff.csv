name,figure,value
noctule_wcp,bench_predict_group_cycles,64
noctule_wcp,bench_refresh_all_cycles,22943
noctule_wcp,bench_refresh_cycles,5795
noctule_wcp,cell_area_um2,10580.2
noctule_wcp,core_area_um2,32634.8
noctule_wcp,die_area_um2,33722.7
noctule_wcp,excepted_endpoints,0
noctule_wcp,exceptions,1
noctule_wcp,hold_slack_ns,0.010138
noctule_wcp,period_ns,0.941
noctule_wcp,power_mw,59.9706
noctule_wcp,setup_slack_ns,0.012794
noctule_wcp,synth_cells,74177
noctule_wcp,timed_endpoints,46360
noctule_wcp,wire_length_um,546136
