name,figure,value
mbf_tile,bench_sum_latency_cycles,8
mbf_tile,cell_area_um2,267417
mbf_tile,core_area_um2,2.54061e+06
mbf_tile,die_area_um2,2.56511e+06
mbf_tile,excepted_endpoints,0
mbf_tile,exceptions,4
mbf_tile,hold_slack_ns,0.0758
mbf_tile,period_ns,9.708
mbf_tile,power_mw,23.7243
mbf_tile,setup_slack_ns,1.33114
mbf_tile,synth_cells,15476
mbf_tile,timed_endpoints,6750
mbf_tile,wire_length_um,982857
vryheid_mbf,bench_decode_latency_cycles,13
vryheid_mbf,bench_passthrough_cycles_max,4
vryheid_mbf,bench_passthrough_cycles_min,4
vryheid_mbf,bench_word_interval_cycles,4
vryheid_mbf,cell_area_um2,242819
vryheid_mbf,core_area_um2,1.27003e+07
vryheid_mbf,die_area_um2,1.27003e+07
vryheid_mbf,excepted_endpoints,1278
vryheid_mbf,exceptions,16
vryheid_mbf,hold_slack_ns,0.038079
vryheid_mbf,max_delays_ns,69.708
vryheid_mbf,period_ns,9.708
vryheid_mbf,power_mw,104.475
vryheid_mbf,setup_slack_ns,1.5172
vryheid_mbf,synth_cells,8235
vryheid_mbf,timed_endpoints,7957
vryheid_mbf,wire_length_um,1.53916e+06
