name,figure,value
monsoon_noc,bench_bank_latency_cycles,7
monsoon_noc,bench_credit_loop_1hop_cycles,28
monsoon_noc,bench_credit_loop_8hop_cycles,44
monsoon_noc,bench_long_packet_wait_cycles,38
monsoon_noc,bench_port_words_per_cycle,0.8085
monsoon_noc,bench_random_words_per_cycle,0.8293
monsoon_noc,bench_read_answer_core_cycles,4
monsoon_noc,bench_read_rate_expected,0.5981
monsoon_noc,bench_read_words_per_cycle,0.5543
monsoon_noc,bench_short_words_per_cycle,1
monsoon_noc,bench_shuffle_from_ns,663
monsoon_noc,bench_shuffle_to_ns,4663
monsoon_noc,bench_stream_1hop_words_per_cycle,0.617
monsoon_noc,bench_stream_8hop_words_per_cycle,0.4
monsoon_noc,cell_area_um2,2723.94
monsoon_noc,core_area_um2,195512
monsoon_noc,die_area_um2,197544
monsoon_noc,excepted_endpoints,12
monsoon_noc,exceptions,8
monsoon_noc,hold_slack_ns,-0.171751
monsoon_noc,max_delays_ns,0.8
monsoon_noc,period_ns,1
monsoon_noc,power_mw,222.434
monsoon_noc,setup_slack_ns,0.10983
monsoon_noc,synth_cells,14013
monsoon_noc,timed_endpoints,23270
monsoon_noc,wire_length_um,378273
monsoon_port,bench_bank_latency_cycles,7
monsoon_port,bench_credit_loop_1hop_cycles,28
monsoon_port,bench_credit_loop_8hop_cycles,44
monsoon_port,bench_long_packet_wait_cycles,38
monsoon_port,bench_port_words_per_cycle,0.8085
monsoon_port,bench_random_words_per_cycle,0.8293
monsoon_port,bench_read_answer_core_cycles,4
monsoon_port,bench_read_rate_expected,0.5981
monsoon_port,bench_read_words_per_cycle,0.5543
monsoon_port,bench_short_words_per_cycle,1
monsoon_port,bench_shuffle_from_ns,663
monsoon_port,bench_shuffle_to_ns,4663
monsoon_port,bench_stream_1hop_words_per_cycle,0.617
monsoon_port,bench_stream_8hop_words_per_cycle,0.4
monsoon_port,cell_area_um2,7778.36
monsoon_port,core_area_um2,14701.3
monsoon_port,die_area_um2,15240.2
monsoon_port,excepted_endpoints,0
monsoon_port,exceptions,4
monsoon_port,hold_slack_ns,0.010141
monsoon_port,period_ns,1
monsoon_port,power_mw,25.3965
monsoon_port,setup_slack_ns,0.047114
monsoon_port,synth_cells,36102
monsoon_port,timed_endpoints,53168
monsoon_port,wire_length_um,296431
