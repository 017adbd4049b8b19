name,figure,value
matsu_tfu,bench_bilinear_quads_per_cycle,1
matsu_tfu,bench_cycles,2497
matsu_tfu,bench_lanes,16
matsu_tfu,bench_max_latency_cycles,15
matsu_tfu,bench_mix_end_ns,2198.5
matsu_tfu,bench_mix_start_ns,821.436
matsu_tfu,bench_trilinear_quads_per_cycle,0.5
matsu_tfu,bilinear_rate_of_lanes,1
matsu_tfu,cell_area_um2,3785.58
matsu_tfu,core_area_um2,95285.5
matsu_tfu,die_area_um2,95406.9
matsu_tfu,excepted_endpoints,0
matsu_tfu,exceptions,1
matsu_tfu,hold_slack_ns,0.008154
matsu_tfu,period_ns,0.889
matsu_tfu,power_mw,171.742
matsu_tfu,setup_slack_ns,0.006216
matsu_tfu,synth_cells,14820
matsu_tfu,timed_endpoints,35569
matsu_tfu,trilinear_rate_of_lanes,1
matsu_tfu,wire_length_um,284958
tfu_lane,bench_bilinear_quads_per_cycle,1
tfu_lane,bench_cycles,2497
tfu_lane,bench_lanes,16
tfu_lane,bench_max_latency_cycles,15
tfu_lane,bench_mix_end_ns,2198.5
tfu_lane,bench_mix_start_ns,821.436
tfu_lane,bench_trilinear_quads_per_cycle,0.5
tfu_lane,cell_area_um2,2779.36
tfu_lane,core_area_um2,4451.57
tfu_lane,die_area_um2,4566.46
tfu_lane,excepted_endpoints,0
tfu_lane,exceptions,1
tfu_lane,hold_slack_ns,0.006759
tfu_lane,period_ns,0.889
tfu_lane,power_mw,9.45902
tfu_lane,setup_slack_ns,0.017655
tfu_lane,synth_cells,19203
tfu_lane,timed_endpoints,10581
tfu_lane,wire_length_um,78478.1
