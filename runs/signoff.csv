name,figure,value
agg_part,bench_macs_per_cycle,13.37
agg_part,bench_mbist_cycles,41429
agg_part,cell_area_um2,7808.89
agg_part,core_area_um2,18166.7
agg_part,die_area_um2,18753.6
agg_part,excepted_endpoints,0
agg_part,exceptions,3
agg_part,hold_slack_ns,0.002567
agg_part,period_ns,1.176
agg_part,power_mw,31.5732
agg_part,setup_slack_ns,0.090102
agg_part,synth_cells,39373
agg_part,timed_endpoints,73048
agg_part,wire_length_um,293951
