# sgm_top repair and detailed placement, with the placed timing

source $::env(FLOW_DIR)/sgm_top/setup.tcl
load_stage 3_1_global_place
set_routing_layers -signal $signal_layers -clock $signal_layers

# SRAM read data
# The SRAMs' data outputs allow 64 fF, and their capture registers lie across the strip below. Repair on routed
# wires buffered them where the placer found room, and eight pins stayed over the limit at the slow corner (R6).
# Each read data net gets a buffer under its pin, which the detailed placer legalises just past the halo.
set buffered 0
foreach sram [instances_of $sram_master] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getITerms]] < 2} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set bbox [$sram getBBox]
    set y [expr {$y < ([$bbox yMin] + [$bbox yMax]) / 2 ? [$bbox yMin] - 12000 : [$bbox yMax] + 12000}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -location [list [microns $x] [microns $y]] \
      -buffer_name sram_read_[incr buffered]
  }
}
puts "SRAM read data buffers: $buffered"

# slew, capacitance and fanout repair on placed wires
estimate_parasitics -placement
repair_design
report_cells 3_place_repaired

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
report_tie_nets 3_place

# placed timing, slow corner, derates and uncertainty from the SDC
hold_free_ports
estimate_parasitics -placement
check_constraints 3_place
report_stage_timing 3_place
report_cells 3_place
set file [open $report_dir/3_place.utilization.rpt w]
puts $file [format "utilization %.1f %% (cells %.0f um2 over %.0f um2 of rows)" \
  [expr {100.0 * [cell_area] / [row_area]}] [cell_area] [row_area]]
close $file
puts [exec cat $report_dir/3_place.utilization.rpt]

save_stage 3_place 1
