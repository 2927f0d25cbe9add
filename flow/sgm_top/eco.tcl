# sgm_top timing round on the routed top: extracted parasitics, the branch's latency matched again, hold repair,
# and a second route

source $::env(FLOW_DIR)/sgm_top/setup.tcl
source $::env(FLOW_DIR)/sgm_top/clocking.tcl
source $::env(FLOW_DIR)/lib/constant_drive.tcl
load_corners 5_2_route
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
# Every net is routed again below, so the extraction may drop the router's patches here.
extract_corners $build_dir/5_2_route
read_tree_constraints
report_corner_timing 5_2_route

# cells and places before the round
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

# The placement estimates that the tree was matched on make wires slower than extraction does, more so for the
# top's tree than for the H-tree, so the branch is matched again on extracted wires.
match_branch_latency {}

# The census SRAMs' read data drive capture registers across the band. Their output pins allow only 64 fF, which
# the global-route estimate kept but extraction did not, so the extracted round repairs them with a margin.
repair_design_extracted
# The flow's and the sign-off tool's extractions differ in detail, and R3's fast-corner hold differed by 60 ps
# between them, so this round keeps 0.1 ns.
repair_timing -hold -hold_margin 0.1
repair_timing -setup -setup_margin 0.05

# Sign-off times an inverter behind a tie, unlike the tie, so those on SRAM and slice inputs are sized for the
# inputs' transition limit.
size_constant_inverters

# Routed cells stay put while the new and resized ones find free sites. A resized cell held in place overlapped its
# neighbours (R13: seven constant inverters grown by size_constant_inverters, DPL-0033).
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match ${clock_cell_prefix}delay_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}

# A routed net whose members change can keep wires that the router reads as skewed (DRT-1010), so every signal
# wire goes and the top is routed again, with the tree's guides as before.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 100 -allow_congestion
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
source $::env(FLOW_DIR)/sgm_top/tree_guides.tcl
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supply_pins

detailed_route -output_drc $report_dir/5_3_eco.drc.rpt -verbose 1
check_antennas -report_file $report_dir/5_3_eco.antenna.rpt

save_stage 5_3_eco
