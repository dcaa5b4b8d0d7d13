name,figure,value
vbw_cluster,bench_cycles,35946
vbw_cluster,bench_peak_from_ns,1672.89
vbw_cluster,bench_peak_to_ns,1854.39
vbw_cluster,bench_quads_per_kcycle,998
vbw_cluster,bench_quads_per_kcycle_one_bank,522
vbw_cluster,bench_quads_per_kcycle_random,999
vbw_cluster,bench_quads_per_kcycle_rotating,998
vbw_cluster,bench_quads_per_kcycle_two_banks,883
vbw_cluster,bench_refine_quads_per_kcycle,500
vbw_cluster,cell_area_um2,16237.8
vbw_cluster,core_area_um2,449762
vbw_cluster,die_area_um2,458508
vbw_cluster,excepted_endpoints,880
vbw_cluster,exceptions,12
vbw_cluster,hold_slack_ns,0.008352
vbw_cluster,max_delays_ns,12.709
vbw_cluster,period_ns,0.709
vbw_cluster,power_mw,802.037
vbw_cluster,setup_slack_ns,0.006283
vbw_cluster,synth_cells,49427
vbw_cluster,timed_endpoints,103942
vbw_cluster,wire_length_um,2.29241e+06
vbw_slice,bench_cycles,10666
vbw_slice,bench_peak_from_ns,1697.7
vbw_slice,bench_peak_to_ns,1879.2
vbw_slice,cell_area_um2,12611.8
vbw_slice,core_area_um2,40533.6
vbw_slice,die_area_um2,40981.8
vbw_slice,excepted_endpoints,0
vbw_slice,exceptions,2
vbw_slice,hold_slack_ns,0.007446
vbw_slice,period_ns,0.709
vbw_slice,power_mw,94.2261
vbw_slice,setup_slack_ns,0.018056
vbw_slice,synth_cells,53535
vbw_slice,timed_endpoints,78034
vbw_slice,wire_length_um,943289
