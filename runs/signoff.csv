name,figure,value
rmsc,bench_latency_cycles,27
rmsc,bench_mpixel_per_s,206.02
rmsc,cell_area_um2,954068
rmsc,core_area_um2,4.40234e+06
rmsc,die_area_um2,4.49568e+06
rmsc,excepted_endpoints,40
rmsc,exceptions,10
rmsc,hold_slack_ns,0.03799
rmsc,max_delays_ns,49.708
rmsc,period_ns,9.708
rmsc,power_mw,64.2668
rmsc,setup_slack_ns,0.080272
rmsc,synth_cells,41591
rmsc,timed_endpoints,26210
rmsc,wire_length_um,3.44582e+06
rmsc_b,bench_latency_cycles,27
rmsc_b,bench_mpixel_per_s,206.02
rmsc_b,cell_area_um2,954910
rmsc_b,core_area_um2,4.40234e+06
rmsc_b,die_area_um2,4.49568e+06
rmsc_b,eco_cells_pct,0.102055
rmsc_b,excepted_endpoints,40
rmsc_b,exceptions,10
rmsc_b,hold_slack_ns,0.042176
rmsc_b,max_delays_ns,49.708
rmsc_b,period_ns,9.708
rmsc_b,power_mw,64.2845
rmsc_b,setup_slack_ns,0.081204
rmsc_b,synth_cells,51880
rmsc_b,timed_endpoints,26210
rmsc_b,wire_length_um,3.44633e+06
