name,figure,value
mshr-base,bench_cycles,5531
mshr-base,bench_egress_flits_per_cycle,1
mshr-base,bench_fill_latency_cycles,5
mshr-base,bench_fill_lines_per_cycle,0.5
mshr-base,bench_ingress_flits_per_cycle,1
mshr-base,cell_area_um2,9490.15
mshr-base,core_area_um2,34225.1
mshr-base,die_area_um2,35077.7
mshr-base,excepted_endpoints,2400
mshr-base,exceptions,8
mshr-base,hold_slack_ns,0.00553
mshr-base,max_delays_ns,7.5
mshr-base,period_ns,1.176
mshr-base,power_mw,80.8797
mshr-base,setup_slack_ns,0.092413
mshr-base,synth_cells,55775
mshr-base,timed_endpoints,48692
mshr-base,wire_length_um,668923
mshr-final,bench_cycles,5511
mshr-final,bench_egress_flits_per_cycle,1
mshr-final,bench_fill_latency_cycles,5
mshr-final,bench_fill_lines_per_cycle,0.5
mshr-final,bench_ingress_flits_per_cycle,1
mshr-final,bench_merged_per_secondary_miss,0.744
mshr-final,cell_area_um2,10365.2
mshr-final,core_area_um2,34225.1
mshr-final,die_area_um2,35077.7
mshr-final,excepted_endpoints,2442
mshr-final,exceptions,8
mshr-final,hold_slack_ns,0.006853
mshr-final,max_delays_ns,7.5
mshr-final,period_ns,1.176
mshr-final,power_mw,81.4901
mshr-final,setup_slack_ns,0.100949
mshr-final,synth_cells,58359
mshr-final,timed_endpoints,50530
mshr-final,wire_length_um,712083
mshr-final-eco,bench_cycles,5525
mshr-final-eco,bench_egress_flits_per_cycle,1
mshr-final-eco,bench_fill_latency_cycles,5
mshr-final-eco,bench_fill_lines_per_cycle,0.5
mshr-final-eco,bench_ingress_flits_per_cycle,1
mshr-final-eco,cell_area_um2,10365.2
mshr-final-eco,core_area_um2,34225.1
mshr-final-eco,die_area_um2,35077.7
mshr-final-eco,excepted_endpoints,2444
mshr-final-eco,exceptions,8
mshr-final-eco,hold_slack_ns,0.006851
mshr-final-eco,max_delays_ns,7.5
mshr-final-eco,period_ns,1.176
mshr-final-eco,power_mw,81.4498
mshr-final-eco,setup_slack_ns,0.100877
mshr-final-eco,synth_cells,58453
mshr-final-eco,timed_endpoints,50534
mshr-final-eco,wire_length_um,712481
