name,figure,value
organdy_trk,bench_header_latency_cycles,7
organdy_trk,bench_samples_per_cycle,1
organdy_trk,bench_weight_latency_cycles,40
organdy_trk,cell_area_um2,460774
organdy_trk,core_area_um2,8.43394e+06
organdy_trk,die_area_um2,8.82e+06
organdy_trk,excepted_endpoints,2375
organdy_trk,exceptions,18
organdy_trk,hold_slack_ns,0.101613
organdy_trk,max_delays_ns,20.34
organdy_trk,period_ns,8.68
organdy_trk,power_mw,33.7995
organdy_trk,setup_slack_ns,0.986816
organdy_trk,synth_cells,16476
organdy_trk,timed_endpoints,39061
organdy_trk,wire_length_um,3.46794e+06
organdy_trk_compact,bench_header_latency_cycles,7
organdy_trk_compact,bench_samples_per_cycle,1
organdy_trk_compact,bench_weight_latency_cycles,40
organdy_trk_compact,cell_area_um2,449505
organdy_trk_compact,core_area_um2,5.78366e+06
organdy_trk_compact,die_area_um2,6.08832e+06
organdy_trk_compact,excepted_endpoints,2375
organdy_trk_compact,exceptions,18
organdy_trk_compact,hold_slack_ns,0.061354
organdy_trk_compact,max_delays_ns,20.34
organdy_trk_compact,period_ns,8.68
organdy_trk_compact,power_mw,31.031
organdy_trk_compact,setup_slack_ns,1.09031
organdy_trk_compact,synth_cells,16476
organdy_trk_compact,timed_endpoints,39061
organdy_trk_compact,wire_length_um,2.4058e+06
organdy_trk_eco,bench_header_latency_cycles,7
organdy_trk_eco,bench_samples_per_cycle,1
organdy_trk_eco,bench_weight_latency_cycles,40
organdy_trk_eco,cell_area_um2,449269
organdy_trk_eco,core_area_um2,8.43394e+06
organdy_trk_eco,die_area_um2,8.82e+06
organdy_trk_eco,excepted_endpoints,2375
organdy_trk_eco,exceptions,18
organdy_trk_eco,hold_slack_ns,0.063046
organdy_trk_eco,max_delays_ns,20.34
organdy_trk_eco,period_ns,8.68
organdy_trk_eco,power_mw,38.3649
organdy_trk_eco,setup_slack_ns,1.07238
organdy_trk_eco,synth_cells,16559
organdy_trk_eco,timed_endpoints,39072
organdy_trk_eco,wire_length_um,3.48431e+06
organdy_trk_g128,bench_header_latency_cycles,7
organdy_trk_g128,bench_samples_per_cycle,1
organdy_trk_g128,bench_weight_latency_cycles,40
organdy_trk_g128,cell_area_um2,460774
organdy_trk_g128,core_area_um2,8.43394e+06
organdy_trk_g128,die_area_um2,8.82e+06
organdy_trk_g128,excepted_endpoints,2375
organdy_trk_g128,exceptions,18
organdy_trk_g128,hold_slack_ns,0.101613
organdy_trk_g128,max_delays_ns,18.16
organdy_trk_g128,period_ns,7.8125
organdy_trk_g128,power_mw,37.4677
organdy_trk_g128,setup_slack_ns,0.527501
organdy_trk_g128,synth_cells,16476
organdy_trk_g128,timed_endpoints,39061
organdy_trk_g128,wire_length_um,3.46794e+06
trk_part,bench_header_latency_cycles,7
trk_part,bench_samples_per_cycle,1
trk_part,bench_weight_latency_cycles,40
trk_part,cell_area_um2,297382
trk_part,core_area_um2,949222
trk_part,die_area_um2,977577
trk_part,excepted_endpoints,8
trk_part,exceptions,5
trk_part,hold_slack_ns,0.092753
trk_part,max_delays_ns,2.88
trk_part,period_ns,8.68
trk_part,power_mw,4.1312
trk_part,setup_slack_ns,1.22048
trk_part,synth_cells,18378
trk_part,timed_endpoints,12662
trk_part,wire_length_um,815940
trk_part_g128,bench_header_latency_cycles,7
trk_part_g128,bench_samples_per_cycle,1
trk_part_g128,bench_weight_latency_cycles,40
trk_part_g128,cell_area_um2,297382
trk_part_g128,core_area_um2,949222
trk_part_g128,die_area_um2,977577
trk_part_g128,excepted_endpoints,8
trk_part_g128,exceptions,5
trk_part_g128,hold_slack_ns,0.092753
trk_part_g128,max_delays_ns,2.55
trk_part_g128,period_ns,7.8125
trk_part_g128,power_mw,4.58693
trk_part_g128,setup_slack_ns,0.352981
trk_part_g128,synth_cells,18378
trk_part_g128,timed_endpoints,12662
trk_part_g128,wire_length_um,815940
