# sgm_top port bits named plainly, so that the final netlist has its port buses again
# This runs in a session of its own: renamed ports under a loaded SDC crash the timer.

source $::env(FLOW_DIR)/sgm_top/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
read_db $build_dir/5_4_antenna.odb
name_port_bits
save_stage 5_5_ports
