name,figure,value
wfu,bench_direct_quads_per_cycle,2
wfu,bench_replay_latency_cycles,3
wfu,bench_replay_quads_per_cycle,1
wfu,bench_replay_queue_cycles,67
wfu,cell_area_um2,13189.8
wfu,core_area_um2,34518
wfu,die_area_um2,36186.4
wfu,excepted_endpoints,48708
wfu,exceptions,24
wfu,hold_slack_ns,0.012005
wfu,max_delays_ns,11.25
wfu,period_ns,1.25
wfu,power_mw,59.18
wfu,setup_slack_ns,0.053243
wfu,synth_cells,87739
wfu,timed_endpoints,53748
wfu,wire_length_um,738290
wfu_900mhz,bench_direct_quads_per_cycle,2
wfu_900mhz,bench_replay_latency_cycles,3
wfu_900mhz,bench_replay_quads_per_cycle,1
wfu_900mhz,bench_replay_queue_cycles,67
wfu_900mhz,cell_area_um2,13533.7
wfu_900mhz,core_area_um2,34518
wfu_900mhz,die_area_um2,36186.4
wfu_900mhz,excepted_endpoints,48744
wfu_900mhz,exceptions,24
wfu_900mhz,hold_slack_ns,0.011913
wfu_900mhz,max_delays_ns,11.111
wfu_900mhz,period_ns,1.111
wfu_900mhz,power_mw,67.3578
wfu_900mhz,setup_slack_ns,0.039513
wfu_900mhz,synth_cells,89476
wfu_900mhz,timed_endpoints,53890
wfu_900mhz,wire_length_um,759781
wfu_eco,bench_direct_quads_per_cycle,2
wfu_eco,bench_replay_latency_cycles,3
wfu_eco,bench_replay_quads_per_cycle,1
wfu_eco,bench_replay_queue_cycles,67
wfu_eco,cell_area_um2,13229.6
wfu_eco,core_area_um2,34518
wfu_eco,die_area_um2,36186.4
wfu_eco,excepted_endpoints,48854
wfu_eco,exceptions,24
wfu_eco,hold_slack_ns,0.012005
wfu_eco,max_delays_ns,11.25
wfu_eco,period_ns,1.25
wfu_eco,power_mw,59.129
wfu_eco,setup_slack_ns,0.053243
wfu_eco,synth_cells,89094
wfu_eco,timed_endpoints,53889
wfu_eco,wire_length_um,745306
