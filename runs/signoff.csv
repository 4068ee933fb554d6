name,figure,value
harq_lane,bench_cross_llr_per_cycle,31.05
harq_lane,bench_llr_per_cycle,30.85
harq_lane,cell_area_um2,9704.35
harq_lane,core_area_um2,24957.2
harq_lane,die_area_um2,25307.8
harq_lane,excepted_endpoints,0
harq_lane,exceptions,4
harq_lane,hold_slack_ns,0.009573
harq_lane,period_ns,0.909
harq_lane,power_mw,86.6544
harq_lane,setup_slack_ns,0.024501
harq_lane,synth_cells,73189
harq_lane,timed_endpoints,28722
harq_lane,wire_length_um,523926
harq_top,bench_cross_llr_per_cycle,31.05
harq_top,bench_llr_per_cycle,30.84
harq_top,cell_area_um2,5740.9
harq_top,core_area_um2,142375
harq_top,die_area_um2,143198
harq_top,excepted_endpoints,2128
harq_top,exceptions,18
harq_top,hold_slack_ns,0.000117
harq_top,max_delays_ns,11.742
harq_top,period_ns,0.909
harq_top,power_mw,409.649
harq_top,setup_slack_ns,0.028941
harq_top,synth_cells,34548
harq_top,timed_endpoints,30283
harq_top,wire_length_um,588133
