# sgm_slice fill, final database, DEF and netlist

source $::env(FLOW_DIR)/sgm_slice/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
read_db $build_dir/5_3_eco.odb

# Fill has no decap: the kit's decap cells break Metal1 spacing (M1.b) beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins
check_placement -verbose
check_antennas -report_file $report_dir/6_final.antenna.rpt

report_cells 6_final
read_libraries $liberty_files
report_tie_nets 6_final 1
report_utilization 6_final
name_port_bits
save_stage 6_final 1
