name,figure,value
tagger,bench_interval,50
tagger,bench_lanes,24
tagger,bench_latency,271
tagger,bench_min_latency,271
tagger,cell_area_um2,8591.91
tagger,core_area_um2,311639
tagger,die_area_um2,311639
tagger,excepted_endpoints,1501
tagger,exceptions,26
tagger,hold_slack_ns,0.008993
tagger,interval_lane_product,1176
tagger,latency_spread_cycles,0
tagger,max_delays_ns,1
tagger,period_ns,1
tagger,power_mw,203.159
tagger,setup_slack_ns,0.057752
tagger,synth_cells,35369
tagger,timed_endpoints,74739
tagger,wire_length_um,1.26551e+06
tagger_tile,bench_interval,50
tagger_tile,bench_lanes,24
tagger_tile,bench_latency,271
tagger_tile,bench_min_latency,271
tagger_tile,cell_area_um2,7866.58
tagger_tile,core_area_um2,12735
tagger_tile,die_area_um2,13262.3
tagger_tile,excepted_endpoints,0
tagger_tile,exceptions,1
tagger_tile,hold_slack_ns,0.008752
tagger_tile,period_ns,1
tagger_tile,power_mw,11.4959
tagger_tile,setup_slack_ns,0.050393
tagger_tile,synth_cells,46620
tagger_tile,timed_endpoints,46369
tagger_tile,wire_length_um,269236
