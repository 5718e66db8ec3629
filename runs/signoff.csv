name,figure,value
muriqui_hfb,bench_egress_gbps,2.5
muriqui_hfb,bench_release_latency_cycles,11
muriqui_hfb,cell_area_um2,1.10345e+06
muriqui_hfb,core_area_um2,8.32506e+06
muriqui_hfb,die_area_um2,8.40526e+06
muriqui_hfb,excepted_endpoints,18380
muriqui_hfb,exceptions,23
muriqui_hfb,hold_slack_ns,0.062609
muriqui_hfb,max_delays_ns,59.2
muriqui_hfb,multicycles,10
muriqui_hfb,period_ns,12.8
muriqui_hfb,power_mw,98.0943
muriqui_hfb,setup_slack_ns,0.365722
muriqui_hfb,synth_cells,78814
muriqui_hfb,timed_endpoints,58285
muriqui_hfb,wire_length_um,8.03299e+06
