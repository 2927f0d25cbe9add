# sgm_top closing round on the routed top: slew, capacitance, hold and setup repaired on extracted wires, with
# only the touched nets routed again

source $::env(FLOW_DIR)/sgm_top/setup.tcl
source $::env(FLOW_DIR)/sgm_top/clocking.tcl
load_corners 5_4_antenna
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
read_tree_constraints

# The antenna round and the reroute of the timing round change wires after the last repair, so the limits and the
# slack are read again on the final wires.
proc electrical_violations {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "%s: %d pin(s) over the slew limit, %d over the capacitance limit" $label $slew $capacitance]
  return [expr {$slew + $capacitance}]
}
utl::redirectFileBegin $report_dir/5_4_closure_before.rpt
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
electrical_violations "before"
report_corner_timing 5_4_closure_before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
# The flow extracts once for both corners, and the sign-off tool per corner; they differed by up to 60 ps of hold
# at the fast corner, so this round keeps 0.1 ns.
repair_timing -hold -hold_margin 0.1
repair_timing -setup -setup_margin 0.05

# Cells that repair added or resized, and the nets on their pins
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net 1
      }
    }
  }
}
puts "closing round: [llength $changed] cell(s) added or resized on [dict size $touched] net(s)"

if {[llength $changed]} {
  # Routed cells stay put while the new ones find free sites.
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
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
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_supply_pins
  detailed_route -output_drc $report_dir/5_4_closure.drc.rpt -verbose 1
  check_antennas -report_file $report_dir/5_4_closure.antenna.rpt

  extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
  read_tree_constraints
  electrical_violations "after"
} else {
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
report_corner_timing 5_4_closure
utl::redirectFileBegin $report_dir/5_4_closure.rpt
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd

save_stage 5_4_closure
