name,figure,value
tdmr_detector,bench_bits_per_cycle,2
tdmr_detector,bench_latency_cycles,268
tdmr_detector,cell_area_um2,11595.2
tdmr_detector,core_area_um2,41920.2
tdmr_detector,die_area_um2,42834.4
tdmr_detector,excepted_endpoints,5629
tdmr_detector,exceptions,12
tdmr_detector,hold_slack_ns,0.00893
tdmr_detector,max_delays_ns,1.111
tdmr_detector,period_ns,1.111
tdmr_detector,power_mw,81.1534
tdmr_detector,setup_slack_ns,0.005151
tdmr_detector,synth_cells,83428
tdmr_detector,timed_endpoints,32737
tdmr_detector,wire_length_um,655576
