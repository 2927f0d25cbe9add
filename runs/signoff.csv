name,figure,value
sgm_slice,cell_area_um2,303440
sgm_slice,core_area_um2,1.70371e+06
sgm_slice,die_area_um2,1.72402e+06
sgm_slice,excepted_endpoints,0
sgm_slice,exceptions,2
sgm_slice,hold_slack_ns,0.074902
sgm_slice,period_ns,10
sgm_slice,power_mw,65.4421
sgm_slice,setup_slack_ns,0.338847
sgm_slice,synth_cells,16183
sgm_slice,timed_endpoints,10498
sgm_slice,wire_length_um,1.10997e+06
