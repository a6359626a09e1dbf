name,figure,value
sess_part,bench_credits_rekey_req_per_kcycle,536
sess_part,bench_credits_req_per_kcycle,1000
sess_part,bench_cycles,95180
sess_part,bench_lookup_latency,9
sess_part,bench_rekey_cycles,29056
sess_part,bench_rekey_lookup_latency,10
sess_part,bench_req_per_kcycle,1000
sess_part,bench_single_flow_idle_req_per_kcycle,1000
sess_part,bench_single_flow_rekey_req_per_kcycle,446
sess_part,bench_single_flow_req_per_kcycle,888
sess_part,cell_area_um2,5940.05
sess_part,core_area_um2,30741.5
sess_part,die_area_um2,30834.4
sess_part,excepted_endpoints,0
sess_part,exceptions,4
sess_part,hold_slack_ns,0.012016
sess_part,period_ns,0.943
sess_part,power_mw,100.58
sess_part,setup_slack_ns,0.055374
sess_part,synth_cells,32096
sess_part,timed_endpoints,40066
sess_part,wire_length_um,381093
sess_part_eco,bench_credits_rekey_req_per_kcycle,590
sess_part_eco,bench_credits_req_per_kcycle,1000
sess_part_eco,bench_cycles,95179
sess_part_eco,bench_lookup_latency,10
sess_part_eco,bench_rekey_cycles,27691
sess_part_eco,bench_rekey_lookup_latency,11
sess_part_eco,bench_req_per_kcycle,1000
sess_part_eco,bench_single_flow_idle_req_per_kcycle,1000
sess_part_eco,bench_single_flow_rekey_alone_req_per_kcycle,500
sess_part_eco,bench_single_flow_rekey_passed_req_per_kcycle,1000
sess_part_eco,bench_single_flow_rekey_req_per_kcycle,500
sess_part_eco,bench_single_flow_req_per_kcycle,1000
sess_part_eco,bench_update_stream_cursor_advance,128
sess_part_eco,bench_update_stream_deletes_answered,371
sess_part_eco,bench_update_stream_quarter_cursor_advance,148
sess_part_eco,cell_area_um2,5963.13
sess_part_eco,core_area_um2,30741.5
sess_part_eco,die_area_um2,30834.4
sess_part_eco,excepted_endpoints,0
sess_part_eco,exceptions,4
sess_part_eco,hold_slack_ns,0.013372
sess_part_eco,period_ns,0.943
sess_part_eco,power_mw,100.384
sess_part_eco,setup_slack_ns,0.048871
sess_part_eco,synth_cells,33441
sess_part_eco,timed_endpoints,40058
sess_part_eco,wire_length_um,383059
sess_top,bench_credits_rekey_req_per_kcycle,536
sess_top,bench_credits_req_per_kcycle,1000
sess_top,bench_cycles,95180
sess_top,bench_lookup_latency,9
sess_top,bench_rekey_cycles,29056
sess_top,bench_rekey_lookup_latency,10
sess_top,bench_req_per_kcycle,1000
sess_top,bench_single_flow_idle_req_per_kcycle,1000
sess_top,bench_single_flow_rekey_req_per_kcycle,446
sess_top,bench_single_flow_req_per_kcycle,888
sess_top,cell_area_um2,4652.51
sess_top,core_area_um2,300643
sess_top,die_area_um2,300643
sess_top,excepted_endpoints,3644
sess_top,exceptions,16
sess_top,hold_slack_ns,0.011165
sess_top,max_delays_ns,0.943
sess_top,period_ns,0.943
sess_top,power_mw,811.367
sess_top,setup_slack_ns,0.095102
sess_top,synth_cells,23471
sess_top,timed_endpoints,31917
sess_top,wire_length_um,546905
sess_top_eco,bench_credits_rekey_req_per_kcycle,590
sess_top_eco,bench_credits_req_per_kcycle,1000
sess_top_eco,bench_cycles,95179
sess_top_eco,bench_lookup_latency,10
sess_top_eco,bench_rekey_cycles,27691
sess_top_eco,bench_rekey_lookup_latency,11
sess_top_eco,bench_req_per_kcycle,1000
sess_top_eco,bench_single_flow_idle_req_per_kcycle,1000
sess_top_eco,bench_single_flow_rekey_alone_req_per_kcycle,500
sess_top_eco,bench_single_flow_rekey_passed_req_per_kcycle,1000
sess_top_eco,bench_single_flow_rekey_req_per_kcycle,500
sess_top_eco,bench_single_flow_req_per_kcycle,1000
sess_top_eco,bench_update_stream_cursor_advance,128
sess_top_eco,bench_update_stream_deletes_answered,371
sess_top_eco,bench_update_stream_quarter_cursor_advance,148
sess_top_eco,cell_area_um2,4626.99
sess_top_eco,core_area_um2,300643
sess_top_eco,die_area_um2,300643
sess_top_eco,excepted_endpoints,3394
sess_top_eco,exceptions,19
sess_top_eco,hold_slack_ns,0.011872
sess_top_eco,max_delays_ns,2.193
sess_top_eco,period_ns,0.943
sess_top_eco,power_mw,809.728
sess_top_eco,setup_slack_ns,0.044188
sess_top_eco,synth_cells,23256
sess_top_eco,timed_endpoints,31934
sess_top_eco,wire_length_um,542198
