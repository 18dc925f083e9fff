name,figure,value
cxlha,bench_lines_per_kcycle,375
cxlha,bench_mixed_lines_per_kcycle,208
cxlha,bench_snoop_miss_cycles,5
cxlha,bench_tracker_depth,48
cxlha,cell_area_um2,14821.3
cxlha,core_area_um2,36826.2
cxlha,die_area_um2,38686.6
cxlha,die_aspect_ratio,1.5
cxlha,excepted_endpoints,1222
cxlha,exceptions,9
cxlha,hold_slack_ns,-0.145184
cxlha,line_rate_of_depth_pct,100
cxlha,max_delays_ns,1.111
cxlha,period_ns,1.111
cxlha,power_mw,75.7952
cxlha,setup_slack_ns,-0.094707
cxlha,synth_cells,76237
cxlha,timed_endpoints,82718
cxlha,wire_length_um,1.55169e+06
