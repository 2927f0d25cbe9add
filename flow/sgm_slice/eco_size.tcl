# sgm_slice electrical ECO, first session: the new sizes of the drivers of pins over a slew or capacitance limit
#
# Design repair after the global-route antenna repair splits nets for fanout and sizes the new buffers on
# global-route parasitics. In R12 it left a buf_1 driving 737 um of routed wire to one SRAM enable, 1.55 ns of slew
# against the SRAM pin's 0.5952 ns at the slow corner. This session reads the routed slice with extracted
# parasitics at each corner and upsizes the driver of every pin over its limit within its buffer or inverter
# family, until a slew is within 80% of its limit. A driver outside those families stops the stage. The sizes go
# to reports/5_3_eco.sizes, which flow/sgm_slice/eco.tcl applies. The stage runs in up to three rounds, each on the
# last one's result, since the diodes of the first round can lengthen a net past its limit (R16: B_ADDR[9] of two
# SRAMs).

source $::env(FLOW_DIR)/sgm_slice/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
set corners {slow typ fast}
# ECO_INPUT names the routed database: 5_2_drt in the first round, the last round's unchecked result after it.
load_corners $::env(ECO_INPUT) $corners 0
read_extracted 5_3_eco_before $corners
read_tree_constraints

set violators [electrical_violators 5_3_eco_before]
puts "eco: [llength $violators] pin(s) over a slew or capacitance limit before"
set sizes [size_violator_drivers $violators 0.8]
set file [open $report_dir/5_3_eco.sizes w]
dict for {name master} $sizes {
  puts $file "$name $master"
}
close $file

# A gate with no larger size gets a buffer on its net (R22: an o21ai_1 with 450 um to its register, 2.51 ns of
# slew against 2.5074 ns).
set buffers [buffered_violator_nets $violators]

# Hold was repaired at global routing with 0.1 ns to spare, and the routed wires took more than that from one SRAM
# address input (R26: -0.002 ns at B_ADDR[4] of g_memory[1] at the fast corner). Each endpoint under 0.02 ns there
# gets a buffer on the last single-load net of its path.
set buffers [dict merge $buffers [hold_buffer_nets fast 0.02]]
set file [open $report_dir/5_3_eco.buffers w]
dict for {name place} $buffers {
  puts $file "$name $place"
}
close $file
