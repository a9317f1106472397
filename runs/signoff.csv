name,figure,value
tagger,bench_interval,50
tagger,bench_lanes,24
tagger,bench_latency,271
tagger,bench_min_latency,271
tagger,cell_area_um2,8581.83
tagger,core_area_um2,261018
tagger,die_area_um2,261018
tagger,excepted_endpoints,1501
tagger,exceptions,26
tagger,hold_slack_ns,0.009232
tagger,interval_lane_product,1176
tagger,latency_spread_cycles,0
tagger,max_delays_ns,1
tagger,period_ns,1
tagger,power_mw,131.325
tagger,setup_slack_ns,0.040683
tagger,synth_cells,35294
tagger,timed_endpoints,74739
tagger,wire_length_um,1.19942e+06
tagger_tile,bench_interval,50
tagger_tile,bench_lanes,24
tagger_tile,bench_latency,271
tagger_tile,bench_min_latency,271
tagger_tile,cell_area_um2,6580.97
tagger_tile,core_area_um2,10246
tagger_tile,die_area_um2,10723.5
tagger_tile,excepted_endpoints,0
tagger_tile,exceptions,1
tagger_tile,hold_slack_ns,0.007671
tagger_tile,period_ns,1
tagger_tile,power_mw,6.94368
tagger_tile,setup_slack_ns,0.04879
tagger_tile,synth_cells,34275
tagger_tile,timed_endpoints,42017
tagger_tile,wire_length_um,205670
