name,figure,value
aiu,bench_cycles_per_pixel,5.437
aiu,bench_cycles_per_quad_n1,15
aiu,bench_cycles_per_quad_n12,48
aiu,bench_cycles_per_quad_n3,30
aiu,bench_cycles_per_quad_n4,21
aiu,bench_issues_per_cycle,1
aiu,cell_area_um2,20684.6
aiu,core_area_um2,39865.9
aiu,die_area_um2,41658
aiu,excepted_endpoints,472
aiu,exceptions,24
aiu,hold_slack_ns,0.005002
aiu,max_delays_ns,6.25
aiu,period_ns,1.25
aiu,power_mw,78.1223
aiu,setup_slack_ns,0.02684
aiu,synth_cells,121199
aiu,timed_endpoints,100820
aiu,wire_length_um,868572
