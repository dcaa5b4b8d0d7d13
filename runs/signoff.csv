name,figure,value
vbw_slice,bench_cycles,10666
vbw_slice,bench_peak_from_ns,1697.7
vbw_slice,bench_peak_to_ns,1879.2
vbw_slice,cell_area_um2,13218.6
vbw_slice,core_area_um2,40533.6
vbw_slice,die_area_um2,40981.8
vbw_slice,excepted_endpoints,0
vbw_slice,exceptions,2
vbw_slice,hold_slack_ns,0.00622
vbw_slice,period_ns,0.709
vbw_slice,power_mw,97.2475
vbw_slice,setup_slack_ns,0.011009
vbw_slice,synth_cells,51354
vbw_slice,timed_endpoints,76942
vbw_slice,wire_length_um,901977
