name,figure,value
dec_channel,bench_latency_cycles,11
dec_channel,bench_out_samples_per_kcycle,2001
dec_channel,bench_traffic_end_ns,584545
dec_channel,bench_traffic_start_ns,411185
dec_channel,cell_area_um2,353636
dec_channel,core_area_um2,1.08609e+06
dec_channel,die_area_um2,1.0987e+06
dec_channel,excepted_endpoints,0
dec_channel,exceptions,4
dec_channel,hold_slack_ns,0.043619
dec_channel,period_ns,8.51
dec_channel,power_mw,61.275
dec_channel,setup_slack_ns,0.23969
dec_channel,synth_cells,16336
dec_channel,timed_endpoints,19138
dec_channel,wire_length_um,1.059e+06
linnet_dec,bench_latency_cycles,11
linnet_dec,bench_out_samples_per_kcycle,2001
linnet_dec,bench_traffic_end_ns,584545
linnet_dec,bench_traffic_start_ns,411185
linnet_dec,cell_area_um2,217570
linnet_dec,core_area_um2,6.52131e+06
linnet_dec,die_area_um2,6.6109e+06
linnet_dec,excepted_endpoints,786
linnet_dec,exceptions,11
linnet_dec,hold_slack_ns,0.124562
linnet_dec,max_delays_ns,8.51
linnet_dec,period_ns,8.51
linnet_dec,power_mw,263.719
linnet_dec,setup_slack_ns,0.224644
linnet_dec,synth_cells,8217
linnet_dec,timed_endpoints,7145
linnet_dec,wire_length_um,1.73502e+06
