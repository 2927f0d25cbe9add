name,figure,value
sgm_slice,cell_area_um2,291431
sgm_slice,core_area_um2,1.66157e+06
sgm_slice,die_area_um2,1.68168e+06
sgm_slice,excepted_endpoints,0
sgm_slice,exceptions,2
sgm_slice,hold_slack_ns,0.024883
sgm_slice,period_ns,10
sgm_slice,power_mw,66.9243
sgm_slice,setup_slack_ns,0.026166
sgm_slice,synth_cells,16183
sgm_slice,timed_endpoints,10498
sgm_slice,wire_length_um,1.185e+06
sgm_slice-eco,cell_area_um2,291431
sgm_slice-eco,core_area_um2,1.66157e+06
sgm_slice-eco,die_area_um2,1.68168e+06
sgm_slice-eco,excepted_endpoints,0
sgm_slice-eco,exceptions,2
sgm_slice-eco,hold_slack_ns,0.024898
sgm_slice-eco,period_ns,10
sgm_slice-eco,power_mw,66.9244
sgm_slice-eco,setup_slack_ns,0.026305
sgm_slice-eco,synth_cells,16183
sgm_slice-eco,timed_endpoints,10498
sgm_slice-eco,wire_length_um,1.18501e+06
sgm_top,bench_cycles,4985
sgm_top,bench_pixels_per_kcycle,1000
sgm_top,cell_area_um2,265354
sgm_top,core_area_um2,8.44854e+06
sgm_top,die_area_um2,8.49313e+06
sgm_top,excepted_endpoints,216
sgm_top,exceptions,12
sgm_top,hold_slack_ns,0.099756
sgm_top,max_delays_ns,62.5
sgm_top,period_ns,10
sgm_top,power_mw,318.8
sgm_top,setup_slack_ns,0.572264
sgm_top,synth_cells,13438
sgm_top,timed_endpoints,11210
sgm_top,wire_length_um,1.11376e+06
