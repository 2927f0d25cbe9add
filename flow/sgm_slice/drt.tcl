# sgm_slice detailed route
# On the 64-row band the router left two markers from its 14th iteration on, through at least its 30th, so it
# stops at 20 iterations and the next stage repairs what is left.

source $::env(FLOW_DIR)/sgm_slice/setup.tcl
read_db $build_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $signal_layers

detailed_route -output_drc $report_dir/5_2_route.drc.rpt -droute_end_iter 20 -verbose 1

save_stage 5_2_route
