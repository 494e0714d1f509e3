name,figure,value
attr_decoder-dense,bench_chain_point_cycles,4
attr_decoder-dense,bench_lanes,8
attr_decoder-dense,bench_point_cycles,4
attr_decoder-dense,bench_slice_cycles,11328
attr_decoder-dense,cell_area_um2,7293.65
attr_decoder-dense,core_area_um2,34281.7
attr_decoder-dense,die_area_um2,35912.3
attr_decoder-dense,excepted_endpoints,132
attr_decoder-dense,exceptions,17
attr_decoder-dense,hold_slack_ns,0.006627
attr_decoder-dense,max_delays_ns,1
attr_decoder-dense,period_ns,1
attr_decoder-dense,power_mw,38.9471
attr_decoder-dense,rate_margin_cycles,0
attr_decoder-dense,setup_slack_ns,0.076698
attr_decoder-dense,synth_cells,40097
attr_decoder-dense,timed_endpoints,74596
attr_decoder-dense,wire_length_um,368984
attr_decoder_8533-dense,bench_chain_point_cycles,4
attr_decoder_8533-dense,bench_lanes,8
attr_decoder_8533-dense,bench_point_cycles,4
attr_decoder_8533-dense,bench_slice_cycles,11328
attr_decoder_8533-dense,cell_area_um2,7293.65
attr_decoder_8533-dense,core_area_um2,34281.7
attr_decoder_8533-dense,die_area_um2,35912.3
attr_decoder_8533-dense,excepted_endpoints,132
attr_decoder_8533-dense,exceptions,17
attr_decoder_8533-dense,hold_slack_ns,0.006627
attr_decoder_8533-dense,max_delays_ns,0.9375
attr_decoder_8533-dense,period_ns,0.9375
attr_decoder_8533-dense,power_mw,41.497
attr_decoder_8533-dense,rate_margin_cycles,0
attr_decoder_8533-dense,setup_slack_ns,0.014198
attr_decoder_8533-dense,synth_cells,40097
attr_decoder_8533-dense,timed_endpoints,74596
attr_decoder_8533-dense,wire_length_um,368984
