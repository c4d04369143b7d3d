name,figure,value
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
