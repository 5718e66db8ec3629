name,figure,value
muriqui_hfb,bench_egress_gbps,2.5
muriqui_hfb,bench_release_latency_cycles,11
muriqui_hfb,cell_area_um2,1.09568e+06
muriqui_hfb,core_area_um2,8.32506e+06
muriqui_hfb,die_area_um2,8.40526e+06
muriqui_hfb,excepted_endpoints,18437
muriqui_hfb,exceptions,23
muriqui_hfb,hold_slack_ns,0.05578
muriqui_hfb,max_delays_ns,59.2
muriqui_hfb,multicycles,10
muriqui_hfb,period_ns,12.8
muriqui_hfb,power_mw,98.5672
muriqui_hfb,setup_slack_ns,0.189928
muriqui_hfb,synth_cells,78176
muriqui_hfb,timed_endpoints,58288
muriqui_hfb,wire_length_um,8.12977e+06
