name,figure,value
nlc_asap7,bench_frames_per_cycle,1
nlc_asap7,bench_loop_latency_cycles,8
nlc_asap7,cell_area_um2,7179.26
nlc_asap7,core_area_um2,11434.2
nlc_asap7,die_area_um2,11925.9
nlc_asap7,excepted_endpoints,816
nlc_asap7,exceptions,26
nlc_asap7,hold_slack_ns,0.006993
nlc_asap7,max_delays_ns,10.943
nlc_asap7,period_ns,0.943
nlc_asap7,power_mw,24.6112
nlc_asap7,setup_slack_ns,0.006265
nlc_asap7,synth_cells,51913
nlc_asap7,timed_endpoints,19396
nlc_asap7,wire_length_um,266327
nlc_sg13g2,bench_frames_per_cycle,1
nlc_sg13g2,bench_loop_latency_cycles,8
nlc_sg13g2,cell_area_um2,666126
nlc_sg13g2,core_area_um2,999274
nlc_sg13g2,die_area_um2,1.03162e+06
nlc_sg13g2,excepted_endpoints,612
nlc_sg13g2,exceptions,26
nlc_sg13g2,hold_slack_ns,0.055204
nlc_sg13g2,max_delays_ns,65.71
nlc_sg13g2,period_ns,5.71
nlc_sg13g2,power_mw,79.5243
nlc_sg13g2,setup_slack_ns,-0.062509
nlc_sg13g2,synth_cells,80653
nlc_sg13g2,timed_endpoints,12772
nlc_sg13g2,wire_length_um,1.64814e+06
