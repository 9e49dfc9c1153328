name,figure,value
ins_lane,bench_symbols_per_q_cycle,4
ins_lane,cell_area_um2,2146.91
ins_lane,core_area_um2,3799.9
ins_lane,die_area_um2,4078.78
ins_lane,excepted_endpoints,0
ins_lane,exceptions,1
ins_lane,hold_slack_ns,0.00635
ins_lane,period_ns,1.818
ins_lane,power_mw,4.35621
ins_lane,setup_slack_ns,0.016702
ins_lane,synth_cells,17626
ins_lane,timed_endpoints,4305
ins_lane,wire_length_um,55058.7
ins_lane_1200,bench_symbols_per_q_cycle,4
ins_lane_1200,cell_area_um2,2146.91
ins_lane_1200,core_area_um2,3799.9
ins_lane_1200,die_area_um2,4078.78
ins_lane_1200,excepted_endpoints,0
ins_lane_1200,exceptions,1
ins_lane_1200,hold_slack_ns,0.00635
ins_lane_1200,period_ns,1.666
ins_lane_1200,power_mw,4.72947
ins_lane_1200,setup_slack_ns,0.016702
ins_lane_1200,synth_cells,17626
ins_lane_1200,timed_endpoints,4305
ins_lane_1200,wire_length_um,55058.7
ins_top,bench_symbols_per_q_cycle,4
ins_top,cell_area_um2,4791.35
ins_top,core_area_um2,39100.4
ins_top,die_area_um2,40880.6
ins_top,excepted_endpoints,786
ins_top,exceptions,12
ins_top,hold_slack_ns,0.003803
ins_top,max_delays_ns,16.363
ins_top,period_ns,0.909
ins_top,power_mw,58.5221
ins_top,setup_slack_ns,0.173277
ins_top,synth_cells,32006
ins_top,timed_endpoints,26123
ins_top,wire_length_um,236991
ins_top_1200,bench_symbols_per_q_cycle,4
ins_top_1200,cell_area_um2,4791.35
ins_top_1200,core_area_um2,39100.4
ins_top_1200,die_area_um2,40880.6
ins_top_1200,excepted_endpoints,786
ins_top_1200,exceptions,12
ins_top_1200,hold_slack_ns,0.003803
ins_top_1200,max_delays_ns,15.831
ins_top_1200,period_ns,0.833
ins_top_1200,power_mw,63.7459
ins_top_1200,setup_slack_ns,0.102277
ins_top_1200,synth_cells,32006
ins_top_1200,timed_endpoints,26123
ins_top_1200,wire_length_um,236991
