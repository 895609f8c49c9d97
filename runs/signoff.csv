name,figure,value
rmsc,bench_latency_cycles,27
rmsc,bench_mpixel_per_s,206.02
rmsc,cell_area_um2,956648
rmsc,core_area_um2,4.40234e+06
rmsc,die_area_um2,4.49568e+06
rmsc,excepted_endpoints,40
rmsc,exceptions,10
rmsc,hold_slack_ns,0.011828
rmsc,max_delays_ns,49.708
rmsc,period_ns,9.708
rmsc,power_mw,64.3145
rmsc,setup_slack_ns,-0.176595
rmsc,synth_cells,41503
rmsc,timed_endpoints,25977
rmsc,wire_length_um,3.48079e+06
