name,figure,value
dwc_slice,bench_frame_cycles,1174
dwc_slice,bench_frame_period,3454
dwc_slice,bench_readout_cycles,2301
dwc_slice,bench_requantizers,1
dwc_slice,cell_area_um2,4260.45
dwc_slice,core_area_um2,12547.2
dwc_slice,die_area_um2,12817.4
dwc_slice,excepted_endpoints,0
dwc_slice,exceptions,4
dwc_slice,hold_slack_ns,0.007244
dwc_slice,period_ns,1
dwc_slice,power_mw,38.9619
dwc_slice,setup_slack_ns,0.000971
dwc_slice,synth_cells,26551
dwc_slice,timed_endpoints,15230
dwc_slice,wire_length_um,178361
dwc_slice_eco,bench_frame_cycles,1174
dwc_slice_eco,bench_frame_period,3454
dwc_slice_eco,bench_readout_cycles,2301
dwc_slice_eco,bench_requantizers,1
dwc_slice_eco,cell_area_um2,4260.8
dwc_slice_eco,core_area_um2,12547.2
dwc_slice_eco,die_area_um2,12817.4
dwc_slice_eco,excepted_endpoints,0
dwc_slice_eco,exceptions,4
dwc_slice_eco,hold_slack_ns,0.007974
dwc_slice_eco,period_ns,1
dwc_slice_eco,power_mw,39.0809
dwc_slice_eco,setup_slack_ns,0.002813
dwc_slice_eco,synth_cells,26551
dwc_slice_eco,timed_endpoints,15230
dwc_slice_eco,wire_length_um,178356
tracery_dwc,bench_frame_cycles,1174
tracery_dwc,bench_frame_period,3454
tracery_dwc,bench_readout_cycles,2301
tracery_dwc,bench_requantizers,1
tracery_dwc,cell_area_um2,2981.48
tracery_dwc,core_area_um2,91778.4
tracery_dwc,die_area_um2,92567
tracery_dwc,excepted_endpoints,344
tracery_dwc,exceptions,16
tracery_dwc,hold_slack_ns,0.012004
tracery_dwc,max_delays_ns,1
tracery_dwc,period_ns,1
tracery_dwc,power_mw,170.696
tracery_dwc,readout_cycle_product,2301
tracery_dwc,setup_slack_ns,0.02509
tracery_dwc,synth_cells,14838
tracery_dwc,timed_endpoints,17170
tracery_dwc,wire_length_um,271423
tracery_dwc_eco,bench_frame_cycles,1174
tracery_dwc_eco,bench_frame_period,3454
tracery_dwc_eco,bench_readout_cycles,2301
tracery_dwc_eco,bench_requantizers,1
tracery_dwc_eco,cell_area_um2,2994.09
tracery_dwc_eco,core_area_um2,91778.4
tracery_dwc_eco,die_area_um2,92567
tracery_dwc_eco,excepted_endpoints,344
tracery_dwc_eco,exceptions,16
tracery_dwc_eco,hold_slack_ns,0.013908
tracery_dwc_eco,max_delays_ns,1
tracery_dwc_eco,period_ns,1
tracery_dwc_eco,power_mw,171.271
tracery_dwc_eco,readout_cycle_product,2301
tracery_dwc_eco,setup_slack_ns,0.014152
tracery_dwc_eco,synth_cells,14838
tracery_dwc_eco,timed_endpoints,17170
tracery_dwc_eco,wire_length_um,271113
