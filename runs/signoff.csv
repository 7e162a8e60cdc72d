name,figure,value
kmb_top,bench_cycles,4651
kmb_top,bench_sites_per_cycle,1
kmb_top,cell_area_um2,3951.56
kmb_top,core_area_um2,366869
kmb_top,die_area_um2,368485
kmb_top,excepted_endpoints,1234
kmb_top,exceptions,18
kmb_top,hold_slack_ns,-0.033814
kmb_top,max_delays_ns,3.955
kmb_top,period_ns,0.7407
kmb_top,power_mw,308.198
kmb_top,setup_slack_ns,-0.001624
kmb_top,synth_cells,11250
kmb_top,timed_endpoints,31889
kmb_top,wire_length_um,643536
