name,figure,value
westport_clc,bench_grant_latency_cycles,8
westport_clc,bench_sustained_end_ns,5548.9
westport_clc,bench_sustained_start_ns,1102
westport_clc,bench_updates_per_cycle,4
westport_clc,cell_area_um2,8454.17
westport_clc,core_area_um2,20851.7
westport_clc,die_area_um2,21700.9
westport_clc,excepted_endpoints,3246
westport_clc,exceptions,20
westport_clc,hold_slack_ns,0.009358
westport_clc,max_delays_ns,1.111
westport_clc,period_ns,1.111
westport_clc,power_mw,73.4513
westport_clc,setup_slack_ns,0.054126
westport_clc,synth_cells,41330
westport_clc,timed_endpoints,63737
westport_clc,wire_length_um,425149
