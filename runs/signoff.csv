name,figure,value
aiu,bench_cycles_per_pixel,4.565
aiu,bench_cycles_per_quad_n1,8
aiu,bench_cycles_per_quad_n12,48
aiu,bench_cycles_per_quad_n3,12
aiu,bench_cycles_per_quad_n4,18
aiu,bench_issues_per_cycle,1
aiu,cell_area_um2,23245.9
aiu,core_area_um2,43560.8
aiu,die_area_um2,45435
aiu,excepted_endpoints,472
aiu,exceptions,24
aiu,hold_slack_ns,0.002413
aiu,max_delays_ns,6.25
aiu,period_ns,1.25
aiu,power_mw,76.7354
aiu,setup_slack_ns,0.050213
aiu,synth_cells,132376
aiu,timed_endpoints,118802
aiu,wire_length_um,1.03686e+06
