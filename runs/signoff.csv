name,figure,value
aiu,bench_cycles_per_pixel,4.565
aiu,bench_cycles_per_quad_n1,8
aiu,bench_cycles_per_quad_n12,48
aiu,bench_cycles_per_quad_n3,12
aiu,bench_cycles_per_quad_n4,18
aiu,bench_issues_per_cycle,1
aiu,cell_area_um2,23360.5
aiu,core_area_um2,43596.3
aiu,die_area_um2,45471.4
aiu,excepted_endpoints,472
aiu,exceptions,24
aiu,hold_slack_ns,-0.013235
aiu,max_delays_ns,6.25
aiu,period_ns,1.25
aiu,power_mw,82.3357
aiu,setup_slack_ns,0.002965
aiu,synth_cells,132601
aiu,timed_endpoints,118802
aiu,wire_length_um,1.05193e+06
