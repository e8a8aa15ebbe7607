name,figure,value
keitele_tlc,bench_chirp_cycles,256
keitele_tlc,bench_latency_cycles,6
keitele_tlc,bench_window_end_ns,41575.6
keitele_tlc,bench_window_start_ns,39397
keitele_tlc,cell_area_um2,722204
keitele_tlc,core_area_um2,4.9716e+06
keitele_tlc,die_area_um2,5.11027e+06
keitele_tlc,excepted_endpoints,1817
keitele_tlc,exceptions,10
keitele_tlc,hold_slack_ns,0.032327
keitele_tlc,max_delays_ns,8
keitele_tlc,period_ns,8.51
keitele_tlc,power_mw,79.0308
keitele_tlc,setup_slack_ns,0.759985
keitele_tlc,synth_cells,45564
keitele_tlc,timed_endpoints,53208
keitele_tlc,wire_length_um,3.3543e+06
keitele_tlc_125,bench_chirp_cycles,256
keitele_tlc_125,bench_latency_cycles,6
keitele_tlc_125,bench_window_end_ns,39092
keitele_tlc_125,bench_window_start_ns,37044
keitele_tlc_125,cell_area_um2,722204
keitele_tlc_125,core_area_um2,4.9716e+06
keitele_tlc_125,die_area_um2,5.11027e+06
keitele_tlc_125,excepted_endpoints,1817
keitele_tlc_125,exceptions,10
keitele_tlc_125,hold_slack_ns,0.032327
keitele_tlc_125,max_delays_ns,8
keitele_tlc_125,period_ns,8
keitele_tlc_125,power_mw,84.0562
keitele_tlc_125,setup_slack_ns,0.249984
keitele_tlc_125,synth_cells,45564
keitele_tlc_125,timed_endpoints,53208
keitele_tlc_125,wire_length_um,3.3543e+06
