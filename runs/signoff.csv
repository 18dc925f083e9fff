name,figure,value
cxlha,bench_lines_per_kcycle,375
cxlha,bench_mixed_lines_per_kcycle,181
cxlha,bench_snoop_miss_cycles,5
cxlha,bench_tracker_depth,48
cxlha,cell_area_um2,14903
cxlha,core_area_um2,36826.2
cxlha,die_area_um2,38686.6
cxlha,die_aspect_ratio,1.5
cxlha,excepted_endpoints,1216
cxlha,exceptions,10
cxlha,hold_slack_ns,-0.029888
cxlha,line_rate_of_depth_pct,100
cxlha,max_delays_ns,1.111
cxlha,period_ns,1.111
cxlha,power_mw,76.8529
cxlha,setup_slack_ns,-0.117912
cxlha,synth_cells,73937
cxlha,timed_endpoints,66610
cxlha,wire_length_um,1.48743e+06
