name,figure,value
monsoon_port,bench_bank_latency_cycles,7
monsoon_port,bench_credit_loop_1hop_cycles,28
monsoon_port,bench_credit_loop_8hop_cycles,44
monsoon_port,bench_long_packet_wait_cycles,38
monsoon_port,bench_port_words_per_cycle,0.8445
monsoon_port,bench_read_answer_core_cycles,4
monsoon_port,bench_read_rate_expected,0.5981
monsoon_port,bench_read_words_per_cycle,0.5543
monsoon_port,bench_short_words_per_cycle,1
monsoon_port,bench_stream_1hop_words_per_cycle,0.617
monsoon_port,bench_stream_8hop_words_per_cycle,0.4
monsoon_port,cell_area_um2,8924.43
monsoon_port,core_area_um2,14701.3
monsoon_port,die_area_um2,15240.2
monsoon_port,excepted_endpoints,0
monsoon_port,exceptions,4
monsoon_port,hold_slack_ns,0.00302
monsoon_port,period_ns,1
monsoon_port,power_mw,29.8124
monsoon_port,setup_slack_ns,-0.038944
monsoon_port,synth_cells,40626
monsoon_port,timed_endpoints,52846
monsoon_port,wire_length_um,295774
