name,figure,value
cmp_lane,bench_objects_per_kcycle,8000
cmp_lane,cell_area_um2,3380.77
cmp_lane,core_area_um2,8097.85
cmp_lane,die_area_um2,8293.57
cmp_lane,excepted_endpoints,0
cmp_lane,exceptions,2
cmp_lane,hold_slack_ns,0.01074
cmp_lane,period_ns,1
cmp_lane,power_mw,34.679
cmp_lane,setup_slack_ns,0.048775
cmp_lane,synth_cells,19499
cmp_lane,timed_endpoints,16894
cmp_lane,wire_length_um,129168
cmp_lane-2.0,bench_objects_per_kcycle,8000
cmp_lane-2.0,cell_area_um2,3349.65
cmp_lane-2.0,core_area_um2,8097.85
cmp_lane-2.0,die_area_um2,8293.57
cmp_lane-2.0,excepted_endpoints,0
cmp_lane-2.0,exceptions,2
cmp_lane-2.0,hold_slack_ns,0.00866
cmp_lane-2.0,period_ns,0.8333
cmp_lane-2.0,power_mw,40.9711
cmp_lane-2.0,setup_slack_ns,0.051815
cmp_lane-2.0,synth_cells,19556
cmp_lane-2.0,timed_endpoints,16894
cmp_lane-2.0,wire_length_um,132544
kotare_cmp,bench_objects_per_kcycle,8000
kotare_cmp,cell_area_um2,4786.26
kotare_cmp,core_area_um2,53311.8
kotare_cmp,die_area_um2,53985.1
kotare_cmp,excepted_endpoints,256
kotare_cmp,exceptions,14
kotare_cmp,hold_slack_ns,0.009574
kotare_cmp,max_delays_ns,1
kotare_cmp,period_ns,1
kotare_cmp,power_mw,191.29
kotare_cmp,setup_slack_ns,0.082855
kotare_cmp,synth_cells,20562
kotare_cmp,timed_endpoints,31044
kotare_cmp,wire_length_um,317418
kotare_cmp-1.1,bench_objects_per_kcycle,8000
kotare_cmp-1.1,cell_area_um2,4919.48
kotare_cmp-1.1,core_area_um2,53311.8
kotare_cmp-1.1,die_area_um2,53985.1
kotare_cmp-1.1,excepted_endpoints,256
kotare_cmp-1.1,exceptions,14
kotare_cmp-1.1,hold_slack_ns,0.009573
kotare_cmp-1.1,max_delays_ns,1
kotare_cmp-1.1,period_ns,1
kotare_cmp-1.1,power_mw,191.542
kotare_cmp-1.1,setup_slack_ns,0.082365
kotare_cmp-1.1,synth_cells,21260
kotare_cmp-1.1,timed_endpoints,31572
kotare_cmp-1.1,wire_length_um,339433
kotare_cmp-1.2,bench_objects_per_kcycle,8000
kotare_cmp-1.2,cell_area_um2,4946.45
kotare_cmp-1.2,core_area_um2,53311.8
kotare_cmp-1.2,die_area_um2,53985.1
kotare_cmp-1.2,excepted_endpoints,256
kotare_cmp-1.2,exceptions,14
kotare_cmp-1.2,hold_slack_ns,0.010991
kotare_cmp-1.2,max_delays_ns,1
kotare_cmp-1.2,period_ns,1
kotare_cmp-1.2,power_mw,191.78
kotare_cmp-1.2,setup_slack_ns,0.059084
kotare_cmp-1.2,synth_cells,21790
kotare_cmp-1.2,timed_endpoints,31580
kotare_cmp-1.2,wire_length_um,327568
kotare_cmp-1.3,bench_objects_per_kcycle,8000
kotare_cmp-1.3,cell_area_um2,4998.91
kotare_cmp-1.3,core_area_um2,53311.8
kotare_cmp-1.3,die_area_um2,53985.1
kotare_cmp-1.3,excepted_endpoints,256
kotare_cmp-1.3,exceptions,13
kotare_cmp-1.3,hold_slack_ns,0.011393
kotare_cmp-1.3,max_delays_ns,1
kotare_cmp-1.3,period_ns,1
kotare_cmp-1.3,power_mw,191.519
kotare_cmp-1.3,setup_slack_ns,0.066339
kotare_cmp-1.3,synth_cells,21790
kotare_cmp-1.3,timed_endpoints,38693
kotare_cmp-1.3,wire_length_um,325384
kotare_cmp-1.4,bench_objects_per_kcycle,8000
kotare_cmp-1.4,cell_area_um2,4998.91
kotare_cmp-1.4,core_area_um2,53311.8
kotare_cmp-1.4,die_area_um2,53985.1
kotare_cmp-1.4,excepted_endpoints,256
kotare_cmp-1.4,exceptions,13
kotare_cmp-1.4,hold_slack_ns,0.011393
kotare_cmp-1.4,max_delays_ns,1
kotare_cmp-1.4,period_ns,1
kotare_cmp-1.4,power_mw,191.521
kotare_cmp-1.4,setup_slack_ns,0.065061
kotare_cmp-1.4,synth_cells,21425
kotare_cmp-1.4,timed_endpoints,38693
kotare_cmp-1.4,wire_length_um,327633
kotare_cmp-2.0,bench_objects_per_kcycle,8000
kotare_cmp-2.0,cell_area_um2,5045.85
kotare_cmp-2.0,core_area_um2,53311.8
kotare_cmp-2.0,die_area_um2,53985.1
kotare_cmp-2.0,excepted_endpoints,256
kotare_cmp-2.0,exceptions,13
kotare_cmp-2.0,hold_slack_ns,0.008288
kotare_cmp-2.0,max_delays_ns,0.8333
kotare_cmp-2.0,period_ns,0.8333
kotare_cmp-2.0,power_mw,227.395
kotare_cmp-2.0,setup_slack_ns,0.044598
kotare_cmp-2.0,synth_cells,21505
kotare_cmp-2.0,timed_endpoints,38693
kotare_cmp-2.0,wire_length_um,332274
