name,figure,value
keitele_tlc,bench_chirp_cycles,256
keitele_tlc,bench_latency_cycles,6
keitele_tlc,bench_window_end_ns,41575.6
keitele_tlc,bench_window_start_ns,39397
keitele_tlc,cell_area_um2,711992
keitele_tlc,core_area_um2,4.95165e+06
keitele_tlc,die_area_um2,5.09005e+06
keitele_tlc,excepted_endpoints,459
keitele_tlc,exceptions,10
keitele_tlc,hold_slack_ns,0.007635
keitele_tlc,max_delays_ns,8.51
keitele_tlc,period_ns,8.51
keitele_tlc,power_mw,80.1612
keitele_tlc,setup_slack_ns,0.107002
keitele_tlc,synth_cells,44929
keitele_tlc,timed_endpoints,48251
keitele_tlc,wire_length_um,3.36388e+06
keitele_tlc-freeze,bench_chirp_cycles,256
keitele_tlc-freeze,bench_latency_cycles,6
keitele_tlc-freeze,bench_window_end_ns,41575.6
keitele_tlc-freeze,bench_window_start_ns,39397
keitele_tlc-freeze,cell_area_um2,717025
keitele_tlc-freeze,core_area_um2,4.9716e+06
keitele_tlc-freeze,die_area_um2,5.11027e+06
keitele_tlc-freeze,excepted_endpoints,459
keitele_tlc-freeze,exceptions,10
keitele_tlc-freeze,hold_slack_ns,0.024165
keitele_tlc-freeze,max_delays_ns,8.51
keitele_tlc-freeze,period_ns,8.51
keitele_tlc-freeze,power_mw,79.1746
keitele_tlc-freeze,setup_slack_ns,0.162443
keitele_tlc-freeze,synth_cells,45073
keitele_tlc-freeze,timed_endpoints,48277
keitele_tlc-freeze,wire_length_um,3.3349e+06
