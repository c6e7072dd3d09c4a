name,figure,value
ttm_chip,bench_frame_cycles,21880
ttm_chip,bench_mbist_cycles,5172
ttm_chip,cell_area_um2,1.16196e+06
ttm_chip,core_area_um2,4.46725e+06
ttm_chip,die_area_um2,8.0512e+06
ttm_chip,excepted_endpoints,40936
ttm_chip,exceptions,32
ttm_chip,hold_slack_ns,0.07774
ttm_chip,max_delays_ns,8.333
ttm_chip,period_ns,8.333
ttm_chip,power_mw,60.1643
ttm_chip,setup_slack_ns,0.049525
ttm_chip,synth_cells,55302
ttm_chip,timed_endpoints,159351
ttm_chip,wire_length_um,4.6829e+06
ttm_chip_eco1,bench_frame_cycles,21880
ttm_chip_eco1,bench_mbist_cycles,5172
ttm_chip_eco1,cell_area_um2,1.19008e+06
ttm_chip_eco1,core_area_um2,4.46725e+06
ttm_chip_eco1,die_area_um2,8.0512e+06
ttm_chip_eco1,excepted_endpoints,40566
ttm_chip_eco1,exceptions,32
ttm_chip_eco1,hold_slack_ns,0.058423
ttm_chip_eco1,max_delays_ns,8.333
ttm_chip_eco1,period_ns,8.333
ttm_chip_eco1,power_mw,83.2933
ttm_chip_eco1,setup_slack_ns,0.052321
ttm_chip_eco1,synth_cells,54661
ttm_chip_eco1,timed_endpoints,158966
ttm_chip_eco1,wire_length_um,4.63737e+06
ttm_chip_eco2,bench_frame_cycles,21880
ttm_chip_eco2,bench_mbist_cycles,5172
ttm_chip_eco2,cell_area_um2,1.19008e+06
ttm_chip_eco2,core_area_um2,4.46725e+06
ttm_chip_eco2,die_area_um2,8.0512e+06
ttm_chip_eco2,excepted_endpoints,40566
ttm_chip_eco2,exceptions,32
ttm_chip_eco2,hold_slack_ns,0.058423
ttm_chip_eco2,max_delays_ns,8.333
ttm_chip_eco2,period_ns,8.333
ttm_chip_eco2,power_mw,83.2934
ttm_chip_eco2,setup_slack_ns,0.052321
ttm_chip_eco2,signal_nets_rerouted,0
ttm_chip_eco2,synth_cells,54661
ttm_chip_eco2,timed_endpoints,158966
ttm_chip_eco2,wire_length_um,4.63737e+06
ttm_chip_eco3,bench_frame_cycles,21880
ttm_chip_eco3,bench_mbist_cycles,5172
ttm_chip_eco3,cell_area_um2,1.20455e+06
ttm_chip_eco3,core_area_um2,4.46725e+06
ttm_chip_eco3,die_area_um2,8.0512e+06
ttm_chip_eco3,excepted_endpoints,40946
ttm_chip_eco3,exceptions,32
ttm_chip_eco3,hold_slack_ns,0.077854
ttm_chip_eco3,max_delays_ns,8.333
ttm_chip_eco3,period_ns,8.333
ttm_chip_eco3,power_mw,60.1724
ttm_chip_eco3,setup_slack_ns,0.049525
ttm_chip_eco3,synth_cells,55504
ttm_chip_eco3,timed_endpoints,159351
ttm_chip_eco3,wire_length_um,4.69067e+06
ttm_chip_eco4,bench_frame_cycles,21880
ttm_chip_eco4,bench_mbist_cycles,5172
ttm_chip_eco4,cell_area_um2,1.16218e+06
ttm_chip_eco4,core_area_um2,4.46725e+06
ttm_chip_eco4,die_area_um2,8.0512e+06
ttm_chip_eco4,excepted_endpoints,40936
ttm_chip_eco4,exceptions,32
ttm_chip_eco4,hold_slack_ns,0.077832
ttm_chip_eco4,max_delays_ns,8.333
ttm_chip_eco4,period_ns,8.333
ttm_chip_eco4,power_mw,60.1726
ttm_chip_eco4,setup_slack_ns,0.049525
ttm_chip_eco4,synth_cells,56108
ttm_chip_eco4,timed_endpoints,159351
ttm_chip_eco4,wire_length_um,4.69084e+06
