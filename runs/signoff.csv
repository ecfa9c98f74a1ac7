name,figure,value
westport_clc,bench_grant_latency_cycles,8
westport_clc,bench_sustained_end_ns,5637.8
westport_clc,bench_sustained_start_ns,1191
westport_clc,bench_updates_per_cycle,4
westport_clc,cell_area_um2,8573.17
westport_clc,core_area_um2,21555.1
westport_clc,die_area_um2,22418.2
westport_clc,excepted_endpoints,2802
westport_clc,exceptions,20
westport_clc,hold_slack_ns,0.009229
westport_clc,max_delays_ns,1.111
westport_clc,period_ns,1.111
westport_clc,power_mw,83.5334
westport_clc,setup_slack_ns,0.097603
westport_clc,synth_cells,47911
westport_clc,timed_endpoints,58552
westport_clc,wire_length_um,424243
