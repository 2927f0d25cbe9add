# Slack of the paths that metal revision 1 built, flat, at one corner in one mode (sta): setup at the slow corner,
# hold at the fast one

set failures 0
set session $::env(FLAT_MODE)/$::env(FLAT_CORNER)
if {[catch {source scripts/flat_load.tcl} message]} {
  puts "FAIL load/$session [string map {" " _} $message]"
  exit 1
}

set endpoints [dict create \
  func {spare_c18_sg13g2_sdfrbpq_1_b/D u_ahb_slave.error_first_reg/D ahb_hrdata[13] ahb_hrdata[14] ahb_hrdata[15]
        ahb_hrdata[17] ahb_hrdata[20] ahb_hrdata[24] ahb_hrdata[28] ahb_hrdata[30]} \
  shift {spare_c18_sg13g2_sdfrbpq_1_b/SCD u_ahb_slave.height\[0\]_reg/SCD}]
# Metal revision bits that are 0 on this die: the gate's constant input blocks every path to the port.
set constant {ahb_hrdata[14] ahb_hrdata[15]}
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]

puts [format "%-4s %-44s %-6s %10s  %s" "" endpoint check slack startpoint]
foreach name [dict get $endpoints $mode] {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {![llength $pins]} {
    puts "FAIL $kind/$session/$name no such pin or port"
    incr failures
    continue
  }
  set paths [find_timing_paths -to $pins -path_delay $check -group_path_count 1]
  if {$name in $constant} {
    if {[llength $paths]} {
      puts "FAIL $kind/$session/$name a timed path reaches a bit that should be constant"
      incr failures
    } else {
      puts [format "%-4s %-44s %-6s %10s  %s" PASS $name $kind - "constant 0, no timed path"]
    }
    continue
  }
  if {![llength $paths]} {
    puts "FAIL $kind/$session/$name no timed path"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set pass [expr {$slack >= 0}]
  if {!$pass} {
    incr failures
  }
  puts [format "%-4s %-44s %-6s %10.3f  %s" [expr {$pass ? "PASS" : "FAIL"}] $name $kind $slack $start]
  report_checks -to $pins -path_delay $check -fields {slew cap input_pins} -digits 3 >> $out_dir/paths.rpt
}
exit [expr {$failures > 0}]
