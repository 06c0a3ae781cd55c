name,figure,value
cca_top,bench_bist_cycles,2665
cca_top,bench_energy_detect_latency_cycles,141
cca_top,bench_energy_detect_reaction_cycles,513
cca_top,bench_latency_cycles,132
cca_top,bench_packet_detect_latency_cycles,141
cca_top,bench_packet_detect_reaction_cycles,2160
cca_top,bench_sample_interval_cycles,3
cca_top,cell_area_um2,722.191
cca_top,core_area_um2,85765.9
cca_top,die_area_um2,85765.9
cca_top,excepted_endpoints,632
cca_top,exceptions,21
cca_top,hold_slack_ns,0.011167
cca_top,max_delays_ns,10.833
cca_top,period_ns,0.833
cca_top,power_mw,195.203
cca_top,setup_slack_ns,0.153917
cca_top,synth_cells,2499
cca_top,timed_endpoints,7353
cca_top,wire_length_um,73579.3
channelizer,bench_bist_cycles,2665
channelizer,bench_energy_detect_latency_cycles,141
channelizer,bench_energy_detect_reaction_cycles,513
channelizer,bench_latency_cycles,132
channelizer,bench_packet_detect_latency_cycles,141
channelizer,bench_packet_detect_reaction_cycles,2160
channelizer,bench_sample_interval_cycles,3
channelizer,cell_area_um2,3841.71
channelizer,core_area_um2,10726.2
channelizer,die_area_um2,10726.2
channelizer,excepted_endpoints,0
channelizer,exceptions,6
channelizer,hold_slack_ns,0.005257
channelizer,period_ns,0.833
channelizer,power_mw,47.6673
channelizer,setup_slack_ns,0.048187
channelizer,synth_cells,22481
channelizer,timed_endpoints,25239
channelizer,wire_length_um,115695
detector,bench_bist_cycles,2665
detector,bench_energy_detect_latency_cycles,141
detector,bench_energy_detect_reaction_cycles,513
detector,bench_latency_cycles,132
detector,bench_packet_detect_latency_cycles,141
detector,bench_packet_detect_reaction_cycles,2160
detector,bench_sample_interval_cycles,3
detector,cell_area_um2,1771.41
detector,core_area_um2,2700.8
detector,die_area_um2,2700.8
detector,excepted_endpoints,0
detector,exceptions,3
detector,hold_slack_ns,0.005487
detector,period_ns,0.833
detector,power_mw,2.56131
detector,setup_slack_ns,0.029938
detector,synth_cells,8877
detector,timed_endpoints,13647
detector,wire_length_um,53573.6
