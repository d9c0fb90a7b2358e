name,figure,value
amq,bench_cycles,7146
amq,bench_msgs_per_cycle,3.87
amq,cell_area_um2,3781.48
amq,core_area_um2,88306.7
amq,die_area_um2,90584.1
amq,excepted_endpoints,2972
amq,exceptions,14
amq,hold_slack_ns,0.005044
amq,max_delays_ns,10.9259
amq,period_ns,0.9259
amq,power_mw,164.231
amq,setup_slack_ns,0.016617
amq,synth_cells,18701
amq,timed_endpoints,23673
amq,wire_length_um,342202
amq_eco,bench_cycles,7146
amq_eco,bench_msgs_per_cycle,3.87
amq_eco,cell_area_um2,3781.48
amq_eco,core_area_um2,88306.7
amq_eco,die_area_um2,90584.1
amq_eco,excepted_endpoints,2972
amq_eco,exceptions,14
amq_eco,hold_slack_ns,0.005102
amq_eco,max_delays_ns,10.8889
amq_eco,period_ns,0.8889
amq_eco,power_mw,169.468
amq_eco,setup_slack_ns,0.014785
amq_eco,synth_cells,18701
amq_eco,timed_endpoints,23673
amq_eco,wire_length_um,342209
amq_slice,bench_cycles,7146
amq_slice,bench_msgs_per_cycle,3.87
amq_slice,cell_area_um2,3919.54
amq_slice,core_area_um2,12718.1
amq_slice,die_area_um2,13265.8
amq_slice,excepted_endpoints,0
amq_slice,exceptions,4
amq_slice,hold_slack_ns,0.006085
amq_slice,period_ns,0.9259
amq_slice,power_mw,29.1998
amq_slice,setup_slack_ns,0.031801
amq_slice,synth_cells,20259
amq_slice,timed_endpoints,21234
amq_slice,wire_length_um,264821
amq_slice_eco,bench_cycles,7146
amq_slice_eco,bench_msgs_per_cycle,3.87
amq_slice_eco,cell_area_um2,3919.54
amq_slice_eco,core_area_um2,12718.1
amq_slice_eco,die_area_um2,13265.8
amq_slice_eco,excepted_endpoints,0
amq_slice_eco,exceptions,4
amq_slice_eco,hold_slack_ns,0.005989
amq_slice_eco,period_ns,0.8889
amq_slice_eco,power_mw,30.0913
amq_slice_eco,setup_slack_ns,0.013966
amq_slice_eco,synth_cells,20259
amq_slice_eco,timed_endpoints,21234
amq_slice_eco,wire_length_um,264959
