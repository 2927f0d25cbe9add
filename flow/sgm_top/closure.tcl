# sgm_top closing round on the routed top: slew, capacitance, hold and setup repaired on extracted wires, with
# only the touched nets routed again

source $::env(FLOW_DIR)/sgm_top/setup.tcl
source $::env(FLOW_DIR)/sgm_top/clocking.tcl
load_corners 5_3_eco
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
extract_corners_apart 5_3_eco
read_tree_constraints

# The timing round routes every net again after its repair, so the limits and the slack are read again on the
# routed wires, before the antenna round.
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

# Cells, places and each net's pins before the round
proc net_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $members]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set members_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set members_before [$net getName] [net_members $net]
  }
}
# The round runs only where the final wires miss a limit or a slack. The incremental detailed route it needs reads
# the routed pin accesses of a few nets at ports and macro pins as skewed wires (DRT-1010).
# Hold within 0.05 ns counts as a miss too: flat timing counts the input ports' budgets from the die-wide mean clock
# arrival and read them 38 ps worse than this level does (R16: pix_data[2] at -0.010 ns flat, +0.026 ns here, where
# the timing round's margin of 0.1 ns had not survived its second route).
set missed [electrical_violations "check"]
foreach corner $corners {
  foreach side {max min} {
    set floor [expr {$side eq "min" ? 0.05 : 0.0}]
    if {[sta::worst_slack_scene $corner $side] < $floor} {
      incr missed
    }
  }
}
if {!$missed} {
  puts "closing round: nothing to repair"
  report_corner_timing 5_4_closure
  save_stage 5_4_closure
  exit
}

remove_fillers
global_route -start_incremental

# Output port buffers drive the wire to their pin, up to a millimetre down the channel, and repair leaves them
# alone: R8 kept a drive-1 buffer on disp_data[2] at 316 fF against its 300. Each goes to drive 4, as the slice's
# output buffers do.
set sized 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell [$inst getName] sg13g2_buf_4
      incr sized
    }
  }
}
puts "closing round: $sized output port buffer(s) sized to drive 4"
repair_design_extracted
# The flow's and the sign-off tool's extractions differ in detail, and R3's fast-corner hold differed by 60 ps
# between them, so this round keeps 0.1 ns.
# The input ports' own nets are marked dont_touch for hold repair: a hold buffer that this round put on
# pix_data[10]'s net, ahead of its port buffer, left a Metal2 ratio of 988 against 200 that three antenna rounds did
# not clear (R18). On R20 the mark did not keep that buffer (hold6010) off the port's net; the antenna stage's second
# round cleared the net there. The antenna stage now fails on any violation that its rounds leave.
set port_nets {}
foreach term [$block getBTerms] {
  if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
    lappend port_nets [get_nets [[$term getNet] getName]]
  }
}
set_dont_touch $port_nets
repair_timing -hold -hold_margin 0.1
unset_dont_touch $port_nets
repair_timing -setup -setup_margin 0.05

# Cells that repair added or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $members_before [$net getName]] ||
      [dict get $members_before [$net getName]] ne [net_members $net])} {
    incr rewired
  }
}
puts "closing round: [llength $changed] cell(s) added or resized, $rewired net(s) with other pins"
if {[llength $changed] || $rewired} {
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

  # A net loses its wires when its pins changed (new or removed buffers, swapped pins) or one of its cells moved;
  # a moved pin left on an old wire reads as a skewed segment to the router (DRT-1010).
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $members_before $name] || [dict get $members_before $name] ne [net_members $net]} {
      dict set touched $net 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net 1
      }
    }
  }
  puts "closing round: [dict size $touched] net(s) routed again"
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

  # saved before the extraction, which drops the router's patches
  save_stage 5_4_closure
  extract_corners $build_dir/5_4_closure
  read_tree_constraints
  electrical_violations "after"
  report_corner_timing 5_4_closure
  utl::redirectFileBegin $report_dir/5_4_closure.rpt
  report_check_types -max_slew -max_capacitance -violators
  utl::redirectFileEnd
} else {
  global_route -end_incremental
  utl::error FLW 40 "the closing round changed nothing although a limit or a slack was missed"
}
