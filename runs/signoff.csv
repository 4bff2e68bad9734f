name,figure,value
mbf_tile,bench_sum_latency_cycles,8
mbf_tile,cell_area_um2,268675
mbf_tile,core_area_um2,2.56094e+06
mbf_tile,die_area_um2,2.58552e+06
mbf_tile,excepted_endpoints,0
mbf_tile,exceptions,4
mbf_tile,hold_slack_ns,0.076598
mbf_tile,period_ns,9.708
mbf_tile,power_mw,23.733
mbf_tile,setup_slack_ns,1.30896
mbf_tile,synth_cells,15476
mbf_tile,timed_endpoints,6750
mbf_tile,wire_length_um,988195
vryheid_mbf,bench_decode_latency_cycles,13
vryheid_mbf,bench_passthrough_cycles_max,4
vryheid_mbf,bench_passthrough_cycles_min,4
vryheid_mbf,bench_word_interval_cycles,4
vryheid_mbf,cell_area_um2,236445
vryheid_mbf,core_area_um2,1.27834e+07
vryheid_mbf,die_area_um2,1.27834e+07
vryheid_mbf,excepted_endpoints,1278
vryheid_mbf,exceptions,16
vryheid_mbf,hold_slack_ns,0.043201
vryheid_mbf,max_delays_ns,69.708
vryheid_mbf,period_ns,9.708
vryheid_mbf,power_mw,107.274
vryheid_mbf,setup_slack_ns,1.46298
vryheid_mbf,synth_cells,8235
vryheid_mbf,timed_endpoints,7957
vryheid_mbf,wire_length_um,1.50433e+06
vryheid_mbf_eco,bench_decode_latency_cycles,13
vryheid_mbf_eco,bench_passthrough_cycles_max,4
vryheid_mbf_eco,bench_passthrough_cycles_min,4
vryheid_mbf_eco,bench_word_interval_cycles,4
vryheid_mbf_eco,cell_area_um2,236500
vryheid_mbf_eco,core_area_um2,1.27834e+07
vryheid_mbf_eco,die_area_um2,1.27834e+07
vryheid_mbf_eco,excepted_endpoints,1280
vryheid_mbf_eco,exceptions,16
vryheid_mbf_eco,hold_slack_ns,0.041293
vryheid_mbf_eco,max_delays_ns,69.708
vryheid_mbf_eco,period_ns,9.708
vryheid_mbf_eco,power_mw,107.294
vryheid_mbf_eco,setup_slack_ns,1.49881
vryheid_mbf_eco,synth_cells,8261
vryheid_mbf_eco,timed_endpoints,7959
vryheid_mbf_eco,wire_length_um,1.50856e+06
