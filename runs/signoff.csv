name,figure,value
attr_decoder-dense,bench_chain_point_cycles,4
attr_decoder-dense,bench_lanes,8
attr_decoder-dense,bench_point_cycles,4
attr_decoder-dense,bench_slice_cycles,11328
attr_decoder-dense,cell_area_um2,7258.24
attr_decoder-dense,core_area_um2,34281.7
attr_decoder-dense,die_area_um2,35912.3
attr_decoder-dense,excepted_endpoints,136
attr_decoder-dense,exceptions,17
attr_decoder-dense,hold_slack_ns,0.002906
attr_decoder-dense,max_delays_ns,1
attr_decoder-dense,period_ns,1
attr_decoder-dense,power_mw,39.0459
attr_decoder-dense,rate_margin_cycles,0
attr_decoder-dense,setup_slack_ns,0.026322
attr_decoder-dense,synth_cells,40429
attr_decoder-dense,timed_endpoints,56481
attr_decoder-dense,wire_length_um,374305
