name,figure,value
organdy_trk,bench_header_latency_cycles,7
organdy_trk,bench_samples_per_cycle,1
organdy_trk,bench_weight_latency_cycles,40
organdy_trk,cell_area_um2,441759
organdy_trk,core_area_um2,8.43394e+06
organdy_trk,die_area_um2,8.82e+06
organdy_trk,excepted_endpoints,2375
organdy_trk,exceptions,18
organdy_trk,hold_slack_ns,0.059782
organdy_trk,max_delays_ns,20.34
organdy_trk,period_ns,8.68
organdy_trk,power_mw,37.1202
organdy_trk,setup_slack_ns,0.806418
organdy_trk,synth_cells,16588
organdy_trk,timed_endpoints,39066
organdy_trk,wire_length_um,3.52474e+06
trk_part,bench_header_latency_cycles,7
trk_part,bench_samples_per_cycle,1
trk_part,bench_weight_latency_cycles,40
trk_part,cell_area_um2,292846
trk_part,core_area_um2,922702
trk_part,die_area_um2,950600
trk_part,excepted_endpoints,8
trk_part,exceptions,5
trk_part,hold_slack_ns,0.09212
trk_part,max_delays_ns,2.88
trk_part,period_ns,8.68
trk_part,power_mw,5.0083
trk_part,setup_slack_ns,1.08906
trk_part,synth_cells,18226
trk_part,timed_endpoints,12648
trk_part,wire_length_um,775225
