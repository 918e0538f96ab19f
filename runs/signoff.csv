name,figure,value
mshr-base,bench_cycles,5517
mshr-base,bench_egress_flits_per_cycle,1
mshr-base,bench_fill_latency_cycles,5
mshr-base,bench_fill_lines_per_cycle,0.5
mshr-base,bench_ingress_flits_per_cycle,1
mshr-base,cell_area_um2,9719.04
mshr-base,core_area_um2,34225.1
mshr-base,die_area_um2,35077.7
mshr-base,excepted_endpoints,2654
mshr-base,exceptions,8
mshr-base,hold_slack_ns,0.002718
mshr-base,max_delays_ns,7.5
mshr-base,period_ns,1.176
mshr-base,power_mw,81.238
mshr-base,setup_slack_ns,0.074166
mshr-base,synth_cells,56948
mshr-base,timed_endpoints,49234
mshr-base,wire_length_um,718635
mshr-final,bench_cycles,5531
mshr-final,bench_egress_flits_per_cycle,1
mshr-final,bench_fill_latency_cycles,5
mshr-final,bench_fill_lines_per_cycle,0.5
mshr-final,bench_ingress_flits_per_cycle,1
mshr-final,bench_merged_per_secondary_miss,0.764
mshr-final,cell_area_um2,10566.8
mshr-final,core_area_um2,34225.1
mshr-final,die_area_um2,35077.7
mshr-final,excepted_endpoints,2704
mshr-final,exceptions,8
mshr-final,hold_slack_ns,0.002757
mshr-final,max_delays_ns,7.5
mshr-final,period_ns,1.176
mshr-final,power_mw,82.0535
mshr-final,setup_slack_ns,0.086814
mshr-final,synth_cells,59567
mshr-final,timed_endpoints,51076
mshr-final,wire_length_um,739049
mshr-final-eco,bench_cycles,5511
mshr-final-eco,bench_egress_flits_per_cycle,1
mshr-final-eco,bench_fill_latency_cycles,5
mshr-final-eco,bench_fill_lines_per_cycle,0.5
mshr-final-eco,bench_ingress_flits_per_cycle,1
mshr-final-eco,cell_area_um2,10566.8
mshr-final-eco,core_area_um2,34225.1
mshr-final-eco,die_area_um2,35077.7
mshr-final-eco,excepted_endpoints,2706
mshr-final-eco,exceptions,8
mshr-final-eco,hold_slack_ns,0.002046
mshr-final-eco,max_delays_ns,7.5
mshr-final-eco,period_ns,1.176
mshr-final-eco,power_mw,82.0857
mshr-final-eco,setup_slack_ns,0.08681
mshr-final-eco,synth_cells,59601
mshr-final-eco,timed_endpoints,51080
mshr-final-eco,wire_length_um,739462
