name,figure,value
kmb_slice,bench_cycles,4651
kmb_slice,bench_sites_per_cycle,1
kmb_slice,cell_area_um2,8616.18
kmb_slice,core_area_um2,36011
kmb_slice,die_area_um2,36838.6
kmb_slice,excepted_endpoints,0
kmb_slice,exceptions,4
kmb_slice,hold_slack_ns,0.003591
kmb_slice,period_ns,0.7407
kmb_slice,power_mw,37.5858
kmb_slice,setup_slack_ns,0.024353
kmb_slice,synth_cells,43444
kmb_slice,timed_endpoints,52498
kmb_slice,wire_length_um,536531
kmb_slice_b0,bench_cycles,4651
kmb_slice_b0,bench_sites_per_cycle,1
kmb_slice_b0,cell_area_um2,8616.18
kmb_slice_b0,core_area_um2,36011
kmb_slice_b0,die_area_um2,36838.6
kmb_slice_b0,excepted_endpoints,0
kmb_slice_b0,exceptions,4
kmb_slice_b0,hold_slack_ns,0.003591
kmb_slice_b0,period_ns,0.7143
kmb_slice_b0,power_mw,38.1438
kmb_slice_b0,setup_slack_ns,0.024353
kmb_slice_b0,synth_cells,43444
kmb_slice_b0,timed_endpoints,52498
kmb_slice_b0,wire_length_um,536531
kmb_top,aspect_ratio,6.07719
kmb_top,bench_cycles,4651
kmb_top,bench_sites_per_cycle,1
kmb_top,cell_area_um2,4525.54
kmb_top,core_area_um2,366869
kmb_top,die_area_um2,368485
kmb_top,excepted_endpoints,1234
kmb_top,exceptions,18
kmb_top,hold_slack_ns,0.006468
kmb_top,max_delays_ns,3.955
kmb_top,period_ns,0.7407
kmb_top,power_mw,312.755
kmb_top,setup_slack_ns,0.007547
kmb_top,synth_cells,11248
kmb_top,timed_endpoints,31889
kmb_top,wire_length_um,643438
kmb_top_b0,aspect_ratio,6.07719
kmb_top_b0,bench_cycles,4651
kmb_top_b0,bench_sites_per_cycle,1
kmb_top_b0,cell_area_um2,4527.38
kmb_top_b0,core_area_um2,366869
kmb_top_b0,die_area_um2,368485
kmb_top_b0,excepted_endpoints,1234
kmb_top_b0,exceptions,18
kmb_top_b0,hold_slack_ns,0.006625
kmb_top_b0,max_delays_ns,3.2143
kmb_top_b0,period_ns,0.7143
kmb_top_b0,power_mw,317.984
kmb_top_b0,setup_slack_ns,0.007317
kmb_top_b0,synth_cells,11247
kmb_top_b0,timed_endpoints,31889
kmb_top_b0,touched_share,0.00219169
kmb_top_b0,wire_length_um,643610
