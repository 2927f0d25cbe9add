# sgm_slice repair on the routed slice: drive of the constant SRAM inputs and the fanout limit

source $::env(FLOW_DIR)/sgm_slice/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
source $::env(FLOW_DIR)/lib/constant_drive.tcl
load_corners 5_2_drt {slow fast}
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set members [dict create]
foreach net [$block getNets] {
  dict set members [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Sign-off times an inverter behind a tie, unlike the tie, and R10's first build had an inv_1 at 0.72 ns on eight
# SRAM BIST inputs. Setup repair after the tree also left five repair buffers over the fanout limit (up to 17).
# The incremental global route starts ahead of the edits, so that it routes every net that they change.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.15
global_route -start_incremental
set resized [size_constant_inverters]
estimate_parasitics -placement
# The placement estimate read one repaired net 21% under its routed capacitance (303 fF against 300).
repair_design -slew_margin 40 -cap_margin 40

# New and resized cells find free sites while the rest stay put. A net is routed again when its pins changed, since
# repair also moves loads between nets that keep their cells, or when it reaches a new or resized cell.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $members [$net getName]] || [dict get $members [$net getName]] ne $pins} {
    dict set touched $net 1
  }
}
set held {}
foreach inst [$block getInsts] {
  set new [expr {![dict exists $before [$inst getName]]}]
  if {$new || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [$iterm getNet] 1
      }
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] new cell(s), [llength $resized] constant inverter(s) resized, [dict size $touched] net(s) to route again"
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
detailed_route -output_drc $report_dir/5_3_eco.drc.rpt -droute_end_iter 20 -verbose 1

# antennas, as after the first route
set round 0
while {[check_antennas -report_file $report_dir/5_3_eco.antenna_$round.rpt] && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $report_dir/5_3_eco_antenna_$round.drc.rpt -droute_end_iter 20 -verbose 1
}
check_antennas -report_file $report_dir/5_3_eco.antenna.rpt

save_stage 5_3_eco
