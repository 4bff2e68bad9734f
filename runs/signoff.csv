name,figure,value
mbf_tile,bench_decode_latency_cycles,13
mbf_tile,bench_passthrough_cycles_max,4
mbf_tile,bench_passthrough_cycles_min,4
mbf_tile,bench_word_interval_cycles,4
mbf_tile,cell_area_um2,272338
mbf_tile,core_area_um2,2.45931e+06
mbf_tile,die_area_um2,2.48346e+06
mbf_tile,excepted_endpoints,0
mbf_tile,exceptions,4
mbf_tile,hold_slack_ns,0.067553
mbf_tile,period_ns,9.708
mbf_tile,power_mw,25.1027
mbf_tile,setup_slack_ns,1.12092
mbf_tile,synth_cells,15476
mbf_tile,timed_endpoints,6750
mbf_tile,wire_length_um,966206
