name,figure,value
nlc_asap7,bench_frames_per_cycle,1
nlc_asap7,bench_loop_latency_cycles,8
nlc_asap7,cell_area_um2,7058.62
nlc_asap7,core_area_um2,11434.2
nlc_asap7,die_area_um2,11925.9
nlc_asap7,excepted_endpoints,816
nlc_asap7,exceptions,26
nlc_asap7,hold_slack_ns,0.008374
nlc_asap7,max_delays_ns,10.943
nlc_asap7,period_ns,0.943
nlc_asap7,power_mw,24.3568
nlc_asap7,setup_slack_ns,0.001633
nlc_asap7,synth_cells,51913
nlc_asap7,timed_endpoints,19396
nlc_asap7,wire_length_um,271063
nlc_asap7_eco1,bench_frames_per_cycle,1
nlc_asap7_eco1,bench_loop_latency_cycles,8
nlc_asap7_eco1,cell_area_um2,7105.3
nlc_asap7_eco1,core_area_um2,11434.2
nlc_asap7_eco1,die_area_um2,11925.9
nlc_asap7_eco1,excepted_endpoints,816
nlc_asap7_eco1,exceptions,26
nlc_asap7_eco1,hold_slack_ns,0.008392
nlc_asap7_eco1,max_delays_ns,10.943
nlc_asap7_eco1,period_ns,0.943
nlc_asap7_eco1,power_mw,24.3786
nlc_asap7_eco1,setup_slack_ns,0.010447
nlc_asap7_eco1,synth_cells,52292
nlc_asap7_eco1,timed_endpoints,19396
nlc_asap7_eco1,wire_length_um,276882
nlc_sg13g2,bench_frames_per_cycle,1
nlc_sg13g2,bench_loop_latency_cycles,8
nlc_sg13g2,cell_area_um2,664996
nlc_sg13g2,core_area_um2,999274
nlc_sg13g2,die_area_um2,1.03162e+06
nlc_sg13g2,excepted_endpoints,612
nlc_sg13g2,exceptions,26
nlc_sg13g2,hold_slack_ns,0.051432
nlc_sg13g2,max_delays_ns,65.71
nlc_sg13g2,period_ns,5.71
nlc_sg13g2,power_mw,79.3974
nlc_sg13g2,setup_slack_ns,0.066797
nlc_sg13g2,synth_cells,80653
nlc_sg13g2,timed_endpoints,12772
nlc_sg13g2,wire_length_um,1.647e+06
nlc_sg13g2_eco1,bench_frames_per_cycle,1
nlc_sg13g2_eco1,bench_loop_latency_cycles,8
nlc_sg13g2_eco1,cell_area_um2,666752
nlc_sg13g2_eco1,core_area_um2,999274
nlc_sg13g2_eco1,die_area_um2,1.03162e+06
nlc_sg13g2_eco1,excepted_endpoints,612
nlc_sg13g2_eco1,exceptions,26
nlc_sg13g2_eco1,hold_slack_ns,0.05107
nlc_sg13g2_eco1,max_delays_ns,65.71
nlc_sg13g2_eco1,period_ns,5.71
nlc_sg13g2_eco1,power_mw,79.423
nlc_sg13g2_eco1,setup_slack_ns,0.031882
nlc_sg13g2_eco1,synth_cells,47402
nlc_sg13g2_eco1,timed_endpoints,12772
nlc_sg13g2_eco1,wire_length_um,1.66892e+06
