name,figure,value
organdy_trk,bench_header_latency_cycles,7
organdy_trk,bench_samples_per_cycle,1
organdy_trk,bench_weight_latency_cycles,40
organdy_trk,cell_area_um2,428414
organdy_trk,core_area_um2,8.43394e+06
organdy_trk,die_area_um2,8.82e+06
organdy_trk,excepted_endpoints,2379
organdy_trk,exceptions,19
organdy_trk,hold_slack_ns,0.094408
organdy_trk,max_delays_ns,20.34
organdy_trk,period_ns,8.68
organdy_trk,power_mw,36.0358
organdy_trk,setup_slack_ns,0.717439
organdy_trk,synth_cells,16528
organdy_trk,timed_endpoints,35279
organdy_trk,wire_length_um,3.51243e+06
trk_part,bench_header_latency_cycles,7
trk_part,bench_samples_per_cycle,1
trk_part,bench_weight_latency_cycles,40
trk_part,cell_area_um2,290605
trk_part,core_area_um2,922281
trk_part,die_area_um2,950172
trk_part,excepted_endpoints,8
trk_part,exceptions,6
trk_part,hold_slack_ns,0.069986
trk_part,max_delays_ns,2.88
trk_part,period_ns,8.68
trk_part,power_mw,5.18367
trk_part,setup_slack_ns,1.06171
trk_part,synth_cells,18182
trk_part,timed_endpoints,10934
trk_part,wire_length_um,786548
