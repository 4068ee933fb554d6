name,figure,value
harq_lane,bench_cross_llr_per_cycle,30.99
harq_lane,bench_llr_per_cycle,30.85
harq_lane,cell_area_um2,9545.42
harq_lane,core_area_um2,24776.1
harq_lane,die_area_um2,25124.3
harq_lane,excepted_endpoints,0
harq_lane,exceptions,4
harq_lane,hold_slack_ns,0.008945
harq_lane,period_ns,0.909
harq_lane,power_mw,85.7436
harq_lane,setup_slack_ns,-0.02281
harq_lane,synth_cells,72595
harq_lane,timed_endpoints,27758
harq_lane,wire_length_um,491474
harq_top,bench_cross_llr_per_cycle,30.99
harq_top,bench_llr_per_cycle,30.85
harq_top,cell_area_um2,6127.14
harq_top,core_area_um2,140807
harq_top,die_area_um2,141625
harq_top,excepted_endpoints,2128
harq_top,exceptions,18
harq_top,hold_slack_ns,-0.005412
harq_top,max_delays_ns,11.742
harq_top,period_ns,0.909
harq_top,power_mw,405.589
harq_top,setup_slack_ns,0.009448
harq_top,synth_cells,33938
harq_top,timed_endpoints,29421
harq_top,wire_length_um,546551
