name,figure,value
rxp_lane,bench_expiry_latency_cycles,12
rxp_lane,bench_fragment_latency_cycles,9
rxp_lane,bench_ingress_gbps,542.9
rxp_lane,cell_area_um2,6978.7
rxp_lane,core_area_um2,15625.7
rxp_lane,die_area_um2,15795
rxp_lane,excepted_endpoints,0
rxp_lane,exceptions,2
rxp_lane,hold_slack_ns,0.003712
rxp_lane,period_ns,0.943
rxp_lane,power_mw,40.451
rxp_lane,setup_slack_ns,0.011301
rxp_lane,synth_cells,32990
rxp_lane,timed_endpoints,43464
rxp_lane,wire_length_um,325917
rxp_top,bench_expiry_latency_cycles,12
rxp_top,bench_fragment_latency_cycles,9
rxp_top,bench_ingress_gbps,542.9
rxp_top,cell_area_um2,14456.8
rxp_top,core_area_um2,166802
rxp_top,die_area_um2,167195
rxp_top,excepted_endpoints,6134
rxp_top,exceptions,18
rxp_top,hold_slack_ns,-0.055073
rxp_top,max_delays_ns,10.943
rxp_top,period_ns,0.943
rxp_top,power_mw,83.6493
rxp_top,setup_slack_ns,-0.011528
rxp_top,synth_cells,76593
rxp_top,timed_endpoints,85012
rxp_top,wire_length_um,1.13396e+06
