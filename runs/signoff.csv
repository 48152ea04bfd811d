name,figure,value
xfb_packer,bench_cycles_per_ktri,1000
xfb_packer,bench_end_to_beat_cycles,12
xfb_packer,cell_area_um2,8292.74
xfb_packer,core_area_um2,15930.2
xfb_packer,die_area_um2,16551.7
xfb_packer,excepted_endpoints,1166
xfb_packer,exceptions,3
xfb_packer,hold_slack_ns,0.011
xfb_packer,max_delays_ns,0.638
xfb_packer,period_ns,0.888
xfb_packer,power_mw,5.51283
xfb_packer,setup_slack_ns,0.019139
xfb_packer,synth_cells,35606
xfb_packer,timed_endpoints,49132
xfb_packer,wire_length_um,377648
xfb_packer_b0,bench_cycles_per_ktri,1000
xfb_packer_b0,bench_end_to_beat_cycles,12
xfb_packer_b0,cell_area_um2,8292.74
xfb_packer_b0,core_area_um2,15930.2
xfb_packer_b0,die_area_um2,16551.7
xfb_packer_b0,excepted_endpoints,0
xfb_packer_b0,exceptions,1
xfb_packer_b0,hold_slack_ns,0.01114
xfb_packer_b0,period_ns,0.888
xfb_packer_b0,power_mw,5.51301
xfb_packer_b0,setup_slack_ns,0.014414
xfb_packer_b0,synth_cells,34793
xfb_packer_b0,timed_endpoints,49134
xfb_packer_b0,wire_length_um,377945
xfb_slice,bench_cycles_per_ktri,1000
xfb_slice,bench_end_to_beat_cycles,12
xfb_slice,cell_area_um2,2205.55
xfb_slice,core_area_um2,11104.8
xfb_slice,die_area_um2,11566
xfb_slice,excepted_endpoints,0
xfb_slice,exceptions,1
xfb_slice,hold_slack_ns,0.019056
xfb_slice,period_ns,0.888
xfb_slice,power_mw,32.4443
xfb_slice,setup_slack_ns,0.044856
xfb_slice,synth_cells,9097
xfb_slice,timed_endpoints,14610
xfb_slice,wire_length_um,194678
xfb_slice_b0,bench_cycles_per_ktri,1000
xfb_slice_b0,bench_end_to_beat_cycles,12
xfb_slice_b0,cell_area_um2,2205.55
xfb_slice_b0,core_area_um2,11104.8
xfb_slice_b0,die_area_um2,11566
xfb_slice_b0,excepted_endpoints,0
xfb_slice_b0,exceptions,1
xfb_slice_b0,hold_slack_ns,0.019056
xfb_slice_b0,period_ns,0.888
xfb_slice_b0,power_mw,32.4443
xfb_slice_b0,setup_slack_ns,0.044856
xfb_slice_b0,synth_cells,9097
xfb_slice_b0,timed_endpoints,14610
xfb_slice_b0,wire_length_um,194678
xfb_top,bench_cycles_per_ktri,1000
xfb_top,bench_end_to_beat_cycles,12
xfb_top,cell_area_um2,4421.91
xfb_top,core_area_um2,89124.6
xfb_top,die_area_um2,91777.5
xfb_top,excepted_endpoints,2064
xfb_top,exceptions,13
xfb_top,hold_slack_ns,0.011181
xfb_top,max_delays_ns,10.888
xfb_top,period_ns,0.888
xfb_top,power_mw,142.905
xfb_top,setup_slack_ns,-0.020295
xfb_top,synth_cells,16735
xfb_top,timed_endpoints,27447
xfb_top,wire_length_um,807262
xfb_top_b0,bench_cycles_per_ktri,1000
xfb_top_b0,bench_end_to_beat_cycles,12
xfb_top_b0,cell_area_um2,4421.91
xfb_top_b0,core_area_um2,89124.6
xfb_top_b0,die_area_um2,91777.5
xfb_top_b0,excepted_endpoints,2064
xfb_top_b0,exceptions,13
xfb_top_b0,hold_slack_ns,0.011224
xfb_top_b0,max_delays_ns,10.888
xfb_top_b0,period_ns,0.888
xfb_top_b0,power_mw,142.906
xfb_top_b0,setup_slack_ns,-0.019793
xfb_top_b0,synth_cells,16754
xfb_top_b0,timed_endpoints,27449
xfb_top_b0,wire_length_um,807426
