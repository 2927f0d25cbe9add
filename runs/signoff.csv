name,figure,value
sgm_slice,cell_area_um2,295689
sgm_slice,core_area_um2,1.66157e+06
sgm_slice,die_area_um2,1.68168e+06
sgm_slice,excepted_endpoints,0
sgm_slice,exceptions,2
sgm_slice,hold_slack_ns,0.041668
sgm_slice,period_ns,10
sgm_slice,power_mw,67.2416
sgm_slice,setup_slack_ns,0.339057
sgm_slice,synth_cells,16183
sgm_slice,timed_endpoints,10498
sgm_slice,wire_length_um,1.19537e+06
sgm_slice-eco,cell_area_um2,295689
sgm_slice-eco,core_area_um2,1.66157e+06
sgm_slice-eco,die_area_um2,1.68168e+06
sgm_slice-eco,excepted_endpoints,0
sgm_slice-eco,exceptions,2
sgm_slice-eco,hold_slack_ns,0.041669
sgm_slice-eco,period_ns,10
sgm_slice-eco,power_mw,67.2416
sgm_slice-eco,setup_slack_ns,0.331718
sgm_slice-eco,synth_cells,16183
sgm_slice-eco,timed_endpoints,10498
sgm_slice-eco,wire_length_um,1.19537e+06
sgm_top,bench_cycles,4984
sgm_top,bench_pixels_per_kcycle,1000
sgm_top,cell_area_um2,268631
sgm_top,core_area_um2,8.44854e+06
sgm_top,die_area_um2,8.49313e+06
sgm_top,excepted_endpoints,218
sgm_top,exceptions,12
sgm_top,hold_slack_ns,0.099723
sgm_top,max_delays_ns,62.5
sgm_top,period_ns,10
sgm_top,power_mw,320.181
sgm_top,setup_slack_ns,0.586735
sgm_top,synth_cells,13535
sgm_top,timed_endpoints,11219
sgm_top,wire_length_um,1.10155e+06
