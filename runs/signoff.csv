name,figure,value
hameln_rlt,bench_iteration_cycles,172.75
hameln_rlt,bench_lanes,4
hameln_rlt,bench_lookup_latency_cycles,4
hameln_rlt,bench_stream_stall_cycles,0
hameln_rlt,cell_area_um2,17549.6
hameln_rlt,core_area_um2,44116.2
hameln_rlt,die_area_um2,45271.4
hameln_rlt,excepted_endpoints,2302
hameln_rlt,exceptions,14
hameln_rlt,hold_slack_ns,0.005174
hameln_rlt,iteration_excess_cycles,-3.25
hameln_rlt,max_delays_ns,1
hameln_rlt,period_ns,1
hameln_rlt,power_mw,66.4737
hameln_rlt,setup_slack_ns,0.021607
hameln_rlt,synth_cells,131196
hameln_rlt,timed_endpoints,54922
hameln_rlt,wire_length_um,754148
