# sgm_slice global route with repair at both corners, and antenna repair

source $::env(FLOW_DIR)/sgm_slice/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
set corners {slow fast}
load_corners 4_1_cts $corners 0
set_routing_layers -signal $signal_layers -clock $signal_layers

place_input_diodes clk
detailed_placement

# Metal2 carries the pin escapes of every cell, so it gets the largest reserve. Metal3 is the band's only long
# horizontal layer, and the lanes' horizontal demand does not shrink with the band: on the 64-row band a reserve of
# 0.15 or 0.10 left global routing congested after repair, and 0.05 routes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.15

utl::teeStringBegin
global_route -congestion_report_file $report_dir/5_1_grt.congestion.rpt -allow_congestion -verbose
set log [utl::teeStringEnd]
set overflow -1
regexp -line {^Total\s.*/\s*(\d+)\s*$} $log -> overflow
puts "global route overflow: $overflow"
if {$overflow != 0} {
  save_stage 5_1_grt_overflow
  utl::error FLW 30 "global route left an overflow of $overflow, see $report_dir/5_1_grt.congestion.rpt"
}

estimate_parasitics -global_routing
read_tree_constraints
report_corner_timing 5_1_grt_routed $corners

# repair on global-route parasitics, each followed by legalisation and rerouting of the moved nets
# The slew and capacitance margins cover the extracted wires, which came out up to 6% over the limits at the slow
# corner where the estimate had them just under.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The SRAMs' clock arrives up to 0.2 ns after the registers' at the fast corner, and the extracted wires took
# 0.05 ns from the hold slack of their address inputs, so hold is repaired with 0.1 ns to spare.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
# Setup repair can merge loads onto a buffer beyond the fanout limit (R10: up to 17), so design repair runs again.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# antennas
# Sign-off counts each diode as a load, and on the 64-row band one SRAM address net took nine (fanout 13, R11), so
# design repair runs once more after them.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/5_1_grt.antenna.rpt

# timing on global-route parasitics, functional mode as the SDC writes it
hold_free_ports
estimate_parasitics -global_routing
report_clock_tree 5_1_grt $corners
report_corner_timing 5_1_grt $corners
report_cells 5_1_grt
report_utilization 5_1_grt

# congestion map
gui::set_heatmap Routing rebuild
save_image -width 640 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Layers/*} false} \
  -display_option {{Tracks/*} false} \
  $build_dir/5_1_grt.congestion.png

save_stage 5_1_grt
