name,figure,value
sgm_slice,cell_area_um2,282758
sgm_slice,core_area_um2,1.66157e+06
sgm_slice,die_area_um2,1.68168e+06
sgm_slice,excepted_endpoints,0
sgm_slice,exceptions,2
sgm_slice,hold_slack_ns,0.015094
sgm_slice,period_ns,10
sgm_slice,power_mw,66.6216
sgm_slice,setup_slack_ns,0.145884
sgm_slice,synth_cells,16183
sgm_slice,timed_endpoints,10498
sgm_slice,wire_length_um,1.17035e+06
sgm_top,bench_cycles,4985
sgm_top,bench_pixels_per_kcycle,1000
sgm_top,cell_area_um2,256186
sgm_top,core_area_um2,8.44854e+06
sgm_top,die_area_um2,8.49313e+06
sgm_top,excepted_endpoints,216
sgm_top,exceptions,12
sgm_top,hold_slack_ns,0.100997
sgm_top,max_delays_ns,62.5
sgm_top,period_ns,10
sgm_top,power_mw,317.185
sgm_top,setup_slack_ns,0.398529
sgm_top,synth_cells,13464
sgm_top,timed_endpoints,11202
sgm_top,wire_length_um,1.07599e+06
