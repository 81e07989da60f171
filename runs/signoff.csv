name,figure,value
mimo_decoder,bench_cycles_per_bin,16
mimo_decoder,bench_cycles_per_bin_half_rate,16
mimo_decoder,bench_power_from_ns,11474
mimo_decoder,bench_power_to_ns,19483.8
mimo_decoder,cell_area_um2,7139.24
mimo_decoder,core_area_um2,29042.4
mimo_decoder,die_area_um2,30576.5
mimo_decoder,excepted_endpoints,0
mimo_decoder,exceptions,1
mimo_decoder,hold_slack_ns,0.010913
mimo_decoder,period_ns,0.90909
mimo_decoder,power_mw,75.2011
mimo_decoder,setup_slack_ns,0.044543
mimo_decoder,synth_cells,48680
mimo_decoder,timed_endpoints,40496
mimo_decoder,wire_length_um,291734
mimo_decoder_eco,bench_cycles_per_bin,16
mimo_decoder_eco,bench_cycles_per_bin_half_rate,16
mimo_decoder_eco,bench_power_from_ns,11474
mimo_decoder_eco,bench_power_to_ns,19483.8
mimo_decoder_eco,cell_area_um2,7069.8
mimo_decoder_eco,core_area_um2,29042.4
mimo_decoder_eco,die_area_um2,30576.5
mimo_decoder_eco,excepted_endpoints,0
mimo_decoder_eco,exceptions,1
mimo_decoder_eco,hold_slack_ns,0.011031
mimo_decoder_eco,period_ns,0.90909
mimo_decoder_eco,power_mw,75.0397
mimo_decoder_eco,setup_slack_ns,0.000975
mimo_decoder_eco,synth_cells,48779
mimo_decoder_eco,timed_endpoints,40148
mimo_decoder_eco,wire_length_um,296805
