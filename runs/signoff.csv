name,figure,value
cca_top,bench_bist_cycles,2646
cca_top,bench_energy_detect_latency_cycles,141
cca_top,bench_energy_detect_reaction_cycles,513
cca_top,bench_latency_cycles,132
cca_top,bench_packet_detect_latency_cycles,141
cca_top,bench_packet_detect_reaction_cycles,2160
cca_top,bench_sample_interval_cycles,3
cca_top,cell_area_um2,677.139
cca_top,core_area_um2,85765.9
cca_top,die_area_um2,85765.9
cca_top,excepted_endpoints,628
cca_top,exceptions,21
cca_top,hold_slack_ns,0.008965
cca_top,max_delays_ns,10.941
cca_top,period_ns,0.941
cca_top,power_mw,171.237
cca_top,setup_slack_ns,0.191393
cca_top,synth_cells,2314
cca_top,timed_endpoints,7275
cca_top,wire_length_um,68426.9
channelizer,bench_bist_cycles,2646
channelizer,bench_energy_detect_latency_cycles,141
channelizer,bench_energy_detect_reaction_cycles,513
channelizer,bench_latency_cycles,132
channelizer,bench_packet_detect_latency_cycles,141
channelizer,bench_packet_detect_reaction_cycles,2160
channelizer,bench_sample_interval_cycles,3
channelizer,cell_area_um2,3676.17
channelizer,core_area_um2,10726.2
channelizer,die_area_um2,10726.2
channelizer,excepted_endpoints,0
channelizer,exceptions,6
channelizer,hold_slack_ns,0.005021
channelizer,period_ns,0.941
channelizer,power_mw,41.7838
channelizer,setup_slack_ns,0.046836
channelizer,synth_cells,21919
channelizer,timed_endpoints,24423
channelizer,wire_length_um,114354
detector,bench_bist_cycles,2646
detector,bench_energy_detect_latency_cycles,141
detector,bench_energy_detect_reaction_cycles,513
detector,bench_latency_cycles,132
detector,bench_packet_detect_latency_cycles,141
detector,bench_packet_detect_reaction_cycles,2160
detector,bench_sample_interval_cycles,3
detector,cell_area_um2,1720.22
detector,core_area_um2,2700.8
detector,die_area_um2,2700.8
detector,excepted_endpoints,0
detector,exceptions,3
detector,hold_slack_ns,0.005488
detector,period_ns,0.941
detector,power_mw,2.23978
detector,setup_slack_ns,0.042154
detector,synth_cells,8995
detector,timed_endpoints,13647
detector,wire_length_um,53584.5
