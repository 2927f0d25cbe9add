# A copy of the slice's database over-repaired for hold, as a bad input of the hold buffer check (openroad)

set kit_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(FAULT_DB)
source $kit_dir/setRC.tcl
read_sdc constraints/sgm_slice_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay cells named as timing repair names its hold buffers (hold<N>), one on the data input net of each of the
# first 2,000 registers: about 20,000 um2, which with the slice's own hold buffers passes 10% of its cell area.
# Repair itself (repair_timing -hold with a wide margin) stopped on the routed database at global-route congestion
# (GRT-0232) after a few hundred cells.
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
  if {$added >= 2000 || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  incr added
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] -buffer_name hold[expr {900000 + $added}]
}
puts "delay cells added: $added"
write_db $::env(FAULT_OUT)
