# sgm_slice route repair and antenna repair

source $::env(FLOW_DIR)/sgm_slice/setup.tcl
read_db $build_dir/5_2_route.odb
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

proc route {label iterations} {
  utl::teeStringBegin
  detailed_route -output_drc $::report_dir/$label.drc.rpt -droute_end_iter $iterations -verbose 1
  set log [utl::teeStringEnd]
  set markers -1
  foreach {line count} [regexp -all -inline -line {Number of violations = (\d+)} $log] {
    set markers $count
  }
  puts "detailed route markers ($label): $markers"
  return $markers
}

# The nets around each marker of a report: those that it names and those on the cells within 2 um of it.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $net 1
    }
  }
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set box [list [expr {round($x0 * 1000) - $reach}] [expr {round($y0 * 1000) - $reach}] \
                  [expr {round($x1 * 1000) + $reach}] [expr {round($y1 * 1000) + $reach}]]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] > [lindex $box 2] || [$cell xMax] < [lindex $box 0] || \
          [$cell yMin] > [lindex $box 3] || [$cell yMax] < [lindex $box 1]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets $net 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# markers
# The marker that the first route keeps is a Metal2 short between a gated clock's root net, on the tree's wide
# rule, and a cell pin below it. The nets around each marker lose their wires and the tree's rule, get new guides,
# and are routed again, up to three rounds.
set report $report_dir/5_2_route.drc.rpt
set file [open $report]
set markers [regexp -all {violation type} [read $file]]
close $file
for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
  set nets [marker_nets $report]
  puts "reroute round $round: [llength $nets] net(s) around $markers marker(s)"
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.05
  set_global_routing_layer_adjustment Metal4 0.15
  global_route -start_incremental
  foreach net $nets {
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set markers [route 5_2_drt_reroute_$round 20]
  set report $report_dir/5_2_drt_reroute_$round.drc.rpt
}
file copy -force $report $report_dir/5_2_drt.drc.rpt

# antennas
# The router's wires can still break the cut rule on Via1 where global routing saw none. Each round puts diodes
# on those nets and routes them again.
set round 0
while {[check_antennas -report_file $report_dir/5_2_drt.antenna_$round.rpt] && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 1
  route 5_2_drt_antenna_$round 64
}
check_antennas -report_file $report_dir/5_2_drt.antenna.rpt

save_stage 5_2_drt
