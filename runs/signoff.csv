name,figure,value
agg_part,bench_macs_per_cycle,14.26
agg_part,bench_mbist_cycles,41429
agg_part,cell_area_um2,8039.6
agg_part,core_area_um2,18166.7
agg_part,die_area_um2,18753.6
agg_part,excepted_endpoints,0
agg_part,exceptions,2
agg_part,hold_slack_ns,0.010412
agg_part,period_ns,1.176
agg_part,power_mw,31.928
agg_part,setup_slack_ns,0.084719
agg_part,synth_cells,39589
agg_part,timed_endpoints,73233
agg_part,wire_length_um,307280
agg_tile,bench_macs_per_cycle,14.26
agg_tile,bench_mbist_cycles,41429
agg_tile,cell_area_um2,12802.8
agg_tile,core_area_um2,122554
agg_tile,die_area_um2,124275
agg_tile,excepted_endpoints,1534
agg_tile,exceptions,10
agg_tile,hold_slack_ns,0.000558
agg_tile,max_delays_ns,1.176
agg_tile,period_ns,1.176
agg_tile,power_mw,171.378
agg_tile,setup_slack_ns,0.023775
agg_tile,synth_cells,67982
agg_tile,timed_endpoints,112241
agg_tile,wire_length_um,1.21108e+06
