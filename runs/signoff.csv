name,figure,value
cca_top,bench_bist_cycles,2646
cca_top,bench_energy_detect_latency_cycles,141
cca_top,bench_energy_detect_reaction_cycles,513
cca_top,bench_latency_cycles,132
cca_top,bench_packet_detect_latency_cycles,141
cca_top,bench_packet_detect_reaction_cycles,2160
cca_top,bench_sample_interval_cycles,3
cca_top,cell_area_um2,714.391
cca_top,core_area_um2,85765.9
cca_top,die_area_um2,85765.9
cca_top,excepted_endpoints,628
cca_top,exceptions,21
cca_top,hold_slack_ns,0.00994
cca_top,max_delays_ns,10.941
cca_top,period_ns,0.941
cca_top,power_mw,171.578
cca_top,setup_slack_ns,0.196283
cca_top,synth_cells,2338
cca_top,timed_endpoints,7275
cca_top,wire_length_um,66879.2
cca_top_eco,bench_bist_cycles,2646
cca_top_eco,bench_energy_detect_latency_cycles,141
cca_top_eco,bench_energy_detect_reaction_cycles,513
cca_top_eco,bench_latency_cycles,132
cca_top_eco,bench_packet_detect_latency_cycles,141
cca_top_eco,bench_packet_detect_reaction_cycles,2160
cca_top_eco,bench_sample_interval_cycles,3
cca_top_eco,cell_area_um2,714.391
cca_top_eco,core_area_um2,85765.9
cca_top_eco,die_area_um2,85765.9
cca_top_eco,excepted_endpoints,628
cca_top_eco,exceptions,21
cca_top_eco,hold_slack_ns,0.00994
cca_top_eco,max_delays_ns,10.941
cca_top_eco,period_ns,0.941
cca_top_eco,power_mw,171.596
cca_top_eco,setup_slack_ns,0.196283
cca_top_eco,synth_cells,2338
cca_top_eco,timed_endpoints,7275
cca_top_eco,wire_length_um,66879.2
channelizer,bench_bist_cycles,2646
channelizer,bench_energy_detect_latency_cycles,141
channelizer,bench_energy_detect_reaction_cycles,513
channelizer,bench_latency_cycles,132
channelizer,bench_packet_detect_latency_cycles,141
channelizer,bench_packet_detect_reaction_cycles,2160
channelizer,bench_sample_interval_cycles,3
channelizer,cell_area_um2,3677.38
channelizer,core_area_um2,10726.2
channelizer,die_area_um2,10726.2
channelizer,excepted_endpoints,0
channelizer,exceptions,6
channelizer,hold_slack_ns,0.009805
channelizer,period_ns,0.941
channelizer,power_mw,41.8575
channelizer,setup_slack_ns,0.059384
channelizer,synth_cells,21919
channelizer,timed_endpoints,24423
channelizer,wire_length_um,114649
detector,bench_bist_cycles,2646
detector,bench_energy_detect_latency_cycles,141
detector,bench_energy_detect_reaction_cycles,513
detector,bench_latency_cycles,132
detector,bench_packet_detect_latency_cycles,141
detector,bench_packet_detect_reaction_cycles,2160
detector,bench_sample_interval_cycles,3
detector,cell_area_um2,1717.04
detector,core_area_um2,2700.8
detector,die_area_um2,2700.8
detector,excepted_endpoints,0
detector,exceptions,3
detector,hold_slack_ns,0.007578
detector,period_ns,0.941
detector,power_mw,2.26492
detector,setup_slack_ns,0.058237
detector,synth_cells,8925
detector,timed_endpoints,13503
detector,wire_length_um,51240.6
detector_eco,bench_bist_cycles,2646
detector_eco,bench_energy_detect_latency_cycles,141
detector_eco,bench_energy_detect_reaction_cycles,513
detector_eco,bench_latency_cycles,132
detector_eco,bench_packet_detect_latency_cycles,141
detector_eco,bench_packet_detect_reaction_cycles,2160
detector_eco,bench_sample_interval_cycles,3
detector_eco,cell_area_um2,1732.28
detector_eco,core_area_um2,2700.8
detector_eco,die_area_um2,2700.8
detector_eco,excepted_endpoints,0
detector_eco,exceptions,3
detector_eco,hold_slack_ns,0.005725
detector_eco,period_ns,0.941
detector_eco,power_mw,2.28308
detector_eco,setup_slack_ns,0.05861
detector_eco,synth_cells,8926
detector_eco,timed_endpoints,13647
detector_eco,wire_length_um,53044.7
