# sgm_top antenna round on the routed top: a diode beside each gate that the antenna check names, and a second route

source $::env(FLOW_DIR)/sgm_top/setup.tcl
source $::env(FLOW_DIR)/sgm_top/clocking.tcl
load_corners 5_4_closure
set block [ord::get_db_block]

# The global router's estimate missed a few long nets (the south pins' nets up the channel among them), so the
# gates that the routed check names get a diode each, placed beside their pins and joined by the router. A round
# can route a neighbour anew, so rounds repeat until the check is clean, three at most.
proc antenna_violations {report} {
  set violations {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      dict set violations "$inst/$pin" [list $net $inst $pin]
    }
  }
  close $file
  return $violations
}

# The closing round may have routed nets again, so the check starts afresh.
set report $report_dir/5_4_antenna_0.antenna.rpt
check_antennas -report_file $report
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
  set violations [antenna_violations $report]
  if {![dict size $violations]} {
    break
  }

  # The touched nets lose their wires and get new guides from an incremental global route.
  remove_fillers
  global_route -start_incremental
  set touched [dict create]
  dict for {key entry} $violations {
    lassign $entry net_name inst_name pin_name
    set net [$block findNet $net_name]
    lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] ok x y
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] antenna_route_[incr diodes]]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    dict set touched $net 1
  }
  puts "antenna round $round: [dict size $violations] gate pin(s) on [dict size $touched] net(s)"
  global_connect

  # Every routed cell stays put while the diodes find free sites.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_route_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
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

  detailed_route -output_drc $report_dir/5_4_antenna.drc.rpt -verbose 1
  set report $report_dir/5_4_antenna_$round.antenna.rpt
  check_antennas -report_file $report
}
file copy -force $report $report_dir/5_4_antenna.antenna.rpt
# A violation that three rounds left stops the stage (R18: pix_data[10] at 988 on Metal2 reached sign-off).
if {[dict size [antenna_violations $report]]} {
  utl::error FLW 83 "antenna violations remain after three rounds, see $report"
}

save_stage 5_4_antenna
