name,figure,value
swe_slice,bench_push_cycles,43139
swe_slice,cell_area_um2,7266.66
swe_slice,core_area_um2,20233.5
swe_slice,die_area_um2,20340
swe_slice,excepted_endpoints,136
swe_slice,exceptions,10
swe_slice,hold_slack_ns,0.010393
swe_slice,max_delays_ns,0.888
swe_slice,period_ns,0.888
swe_slice,power_mw,55.857
swe_slice,setup_slack_ns,0.019084
swe_slice,synth_cells,51114
swe_slice,timed_endpoints,26288
swe_slice,wire_length_um,255722
swe_slice_eco,bench_push_cycles,43139
swe_slice_eco,cell_area_um2,7274.57
swe_slice_eco,core_area_um2,20233.5
swe_slice_eco,die_area_um2,20340
swe_slice_eco,excepted_endpoints,136
swe_slice_eco,exceptions,10
swe_slice_eco,hold_slack_ns,0.010375
swe_slice_eco,max_delays_ns,0.888
swe_slice_eco,period_ns,0.888
swe_slice_eco,power_mw,55.8658
swe_slice_eco,setup_slack_ns,0.015415
swe_slice_eco,synth_cells,50519
swe_slice_eco,timed_endpoints,26288
swe_slice_eco,wire_length_um,256535
swe_top,bench_push_cycles,43139
swe_top,cell_area_um2,3838.1
swe_top,core_area_um2,200200
swe_top,die_area_um2,201172
swe_top,excepted_endpoints,658
swe_top,exceptions,22
swe_top,hold_slack_ns,0.006997
swe_top,max_delays_ns,12.888
swe_top,period_ns,0.888
swe_top,power_mw,459.94
swe_top,setup_slack_ns,0.013829
swe_top,synth_cells,24094
swe_top,timed_endpoints,21276
swe_top,wire_length_um,209503
swe_top_eco,bench_push_cycles,43139
swe_top_eco,cell_area_um2,3825.49
swe_top_eco,core_area_um2,200200
swe_top_eco,die_area_um2,201172
swe_top_eco,excepted_endpoints,658
swe_top_eco,exceptions,22
swe_top_eco,hold_slack_ns,0.010015
swe_top_eco,max_delays_ns,12.888
swe_top_eco,period_ns,0.888
swe_top_eco,power_mw,459.996
swe_top_eco,setup_slack_ns,0.023631
swe_top_eco,synth_cells,23816
swe_top_eco,timed_endpoints,21096
swe_top_eco,wire_length_um,210749
