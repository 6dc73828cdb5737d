name,figure,value
fte,bench_latency_cycles,11
fte,bench_throughput_gbps,371.2
fte,cell_area_um2,9713.3
fte,core_area_um2,24317.2
fte,die_area_um2,25088
fte,excepted_endpoints,56
fte,exceptions,20
fte,hold_slack_ns,0.007823
fte,max_delays_ns,8.88965
fte,period_ns,0.68965
fte,power_mw,280.269
fte,setup_slack_ns,0.028036
fte,synth_cells,52103
fte,timed_endpoints,49103
fte,wire_length_um,636277
fte_1600,bench_latency_cycles,11
fte_1600,bench_throughput_gbps,409.6
fte_1600,cell_area_um2,10035.9
fte_1600,core_area_um2,24317.2
fte_1600,die_area_um2,25088
fte_1600,excepted_endpoints,56
fte_1600,exceptions,20
fte_1600,hold_slack_ns,0.007301
fte_1600,max_delays_ns,8.825
fte_1600,period_ns,0.625
fte_1600,power_mw,307.754
fte_1600,setup_slack_ns,0.023139
fte_1600,synth_cells,52710
fte_1600,timed_endpoints,49593
fte_1600,wire_length_um,645234
fte_1600_eco2,bench_latency_cycles,11
fte_1600_eco2,bench_throughput_gbps,409.6
fte_1600_eco2,cell_area_um2,9869.27
fte_1600_eco2,core_area_um2,24317.2
fte_1600_eco2,die_area_um2,25088
fte_1600_eco2,excepted_endpoints,56
fte_1600_eco2,exceptions,20
fte_1600_eco2,hold_slack_ns,0.007736
fte_1600_eco2,max_delays_ns,8.825
fte_1600_eco2,period_ns,0.625
fte_1600_eco2,power_mw,306.829
fte_1600_eco2,setup_slack_ns,0.023639
fte_1600_eco2,synth_cells,51368
fte_1600_eco2,timed_endpoints,49527
fte_1600_eco2,wire_length_um,644273
fte_c2,bench_cycles,2464
fte_c2,bench_latency_cycles,11
fte_c2,bench_overflow_lanes,0
fte_c2,bench_tested_gbps,185.6
fte_c2,bench_throughput_gbps,371.2
fte_c2,cell_area_um2,6698.64
fte_c2,core_area_um2,13562.5
fte_c2,die_area_um2,14101.9
fte_c2,excepted_endpoints,56
fte_c2,exceptions,20
fte_c2,hold_slack_ns,0.007725
fte_c2,max_delays_ns,8.88965
fte_c2,period_ns,0.68965
fte_c2,power_mw,111.746
fte_c2,setup_slack_ns,0.022003
fte_c2,synth_cells,34573
fte_c2,timed_endpoints,36497
fte_c2,wire_length_um,372741
fte_c2_eco2,bench_cycles,2626
fte_c2_eco2,bench_latency_cycles,11
fte_c2_eco2,bench_overflow_lanes,0
fte_c2_eco2,bench_tested_gbps,185.6
fte_c2_eco2,bench_throughput_gbps,371.2
fte_c2_eco2,cell_area_um2,6820.99
fte_c2_eco2,core_area_um2,13562.5
fte_c2_eco2,die_area_um2,14101.9
fte_c2_eco2,excepted_endpoints,56
fte_c2_eco2,exceptions,20
fte_c2_eco2,hold_slack_ns,0.00772
fte_c2_eco2,max_delays_ns,8.88965
fte_c2_eco2,period_ns,0.68965
fte_c2_eco2,power_mw,112.382
fte_c2_eco2,setup_slack_ns,0.022824
fte_c2_eco2,synth_cells,35147
fte_c2_eco2,timed_endpoints,37289
fte_c2_eco2,wire_length_um,376688
fte_eco1,bench_latency_cycles,11
fte_eco1,bench_throughput_gbps,371.2
fte_eco1,cell_area_um2,9781.93
fte_eco1,core_area_um2,24317.2
fte_eco1,die_area_um2,25088
fte_eco1,excepted_endpoints,56
fte_eco1,exceptions,20
fte_eco1,hold_slack_ns,0.007942
fte_eco1,max_delays_ns,8.88965
fte_eco1,period_ns,0.68965
fte_eco1,power_mw,280.517
fte_eco1,setup_slack_ns,0.026331
fte_eco1,synth_cells,52250
fte_eco1,timed_endpoints,49359
fte_eco1,wire_length_um,651569
fte_eco2,bench_latency_cycles,11
fte_eco2,bench_throughput_gbps,371.2
fte_eco2,cell_area_um2,9630.41
fte_eco2,core_area_um2,24317.2
fte_eco2,die_area_um2,25088
fte_eco2,excepted_endpoints,56
fte_eco2,exceptions,20
fte_eco2,hold_slack_ns,0.007827
fte_eco2,max_delays_ns,8.88965
fte_eco2,period_ns,0.68965
fte_eco2,power_mw,280.205
fte_eco2,setup_slack_ns,0.030463
fte_eco2,synth_cells,50693
fte_eco2,timed_endpoints,49523
fte_eco2,wire_length_um,639461
