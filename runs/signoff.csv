name,figure,value
muriqui_hfb,bench_egress_gbps,2.5
muriqui_hfb,bench_release_latency_cycles,11
muriqui_hfb,cell_area_um2,1.14407e+06
muriqui_hfb,core_area_um2,8.32506e+06
muriqui_hfb,die_area_um2,8.40526e+06
muriqui_hfb,excepted_endpoints,18974
muriqui_hfb,exceptions,23
muriqui_hfb,hold_slack_ns,0.051561
muriqui_hfb,max_delays_ns,59.2
muriqui_hfb,multicycles,10
muriqui_hfb,period_ns,12.8
muriqui_hfb,power_mw,101.381
muriqui_hfb,setup_slack_ns,0.380551
muriqui_hfb,synth_cells,80182
muriqui_hfb,timed_endpoints,59323
muriqui_hfb,wire_length_um,8.57391e+06
