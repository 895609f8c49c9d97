name,figure,value
rmsc,bench_latency_cycles,27
rmsc,bench_mpixel_per_s,206.02
rmsc,cell_area_um2,952061
rmsc,core_area_um2,4.40234e+06
rmsc,die_area_um2,4.49568e+06
rmsc,excepted_endpoints,40
rmsc,exceptions,10
rmsc,hold_slack_ns,0.026345
rmsc,max_delays_ns,49.708
rmsc,period_ns,9.708
rmsc,power_mw,63.7869
rmsc,setup_slack_ns,0.113382
rmsc,synth_cells,41546
rmsc,timed_endpoints,26306
rmsc,wire_length_um,3.44793e+06
rmsc_b,bench_latency_cycles,27
rmsc_b,bench_mpixel_per_s,206.02
rmsc_b,cell_area_um2,953204
rmsc_b,core_area_um2,4.40234e+06
rmsc_b,die_area_um2,4.49568e+06
rmsc_b,eco_cells_pct,0.135133
rmsc_b,excepted_endpoints,40
rmsc_b,exceptions,10
rmsc_b,hold_slack_ns,0.039403
rmsc_b,max_delays_ns,49.708
rmsc_b,period_ns,9.708
rmsc_b,power_mw,63.8152
rmsc_b,setup_slack_ns,0.096226
rmsc_b,synth_cells,51742
rmsc_b,timed_endpoints,26306
rmsc_b,wire_length_um,3.44861e+06
rmsc_c,bench_latency_cycles,27
rmsc_c,bench_mpixel_per_s,206.02
rmsc_c,cell_area_um2,889014
rmsc_c,core_area_um2,4.40234e+06
rmsc_c,die_area_um2,4.49568e+06
rmsc_c,excepted_endpoints,40
rmsc_c,exceptions,10
rmsc_c,hold_slack_ns,0.051866
rmsc_c,max_delays_ns,49.708
rmsc_c,period_ns,9.708
rmsc_c,power_mw,50.715
rmsc_c,setup_slack_ns,0.038106
rmsc_c,synth_cells,41591
rmsc_c,timed_endpoints,26210
rmsc_c,wire_length_um,3.42332e+06
