# sgm_slice electrical ECO, second session: the sizes that flow/sgm_slice/eco_size.tcl chose, diodes at SRAM inputs
# that the strict antenna deck would report, and constants of their own for the SRAM inputs that it did report, on the
# routed slice
#
# The resized cells find free sites while every other cell stays put, the nets on them are routed again, and the
# result is checked on new extraction at each corner before the database takes its stage's name.

source $::env(FLOW_DIR)/sgm_slice/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
set corners {slow typ fast}
load_corners $::env(ECO_INPUT) $corners 0
file delete -force $build_dir/5_3_eco.unchecked.odb
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.15
global_route -start_incremental
set resized {}
set file [open $report_dir/5_3_eco.sizes]
foreach line [split [read $file] \n] {
  if {[llength $line] == 0} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  if {[llength $line] != 2 || $inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
    utl::error FLW 77 "unparsed line in $report_dir/5_3_eco.sizes: $line"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend resized $inst
}
close $file

set file [open $report_dir/5_3_eco.buffers]
foreach line [split [read $file] \n] {
  if {[llength $line] == 0} {
    continue
  }
  lassign $line name x y
  set net [$block findNet $name]
  if {[llength $line] != 3 || $net eq "NULL" || ![string is double -strict $x] || ![string is double -strict $y]} {
    utl::error FLW 83 "unparsed line in $report_dir/5_3_eco.buffers: $line"
  }
  # The tool appends a number to the buffer's name.
  set prefix eco_buffer_[regsub -all {\W} $name _]
  insert_buffer -net $name -buffer_cell sg13g2_buf_4 -location [list $x $y] -buffer_name $prefix
  set found {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 84 "[llength $found] buffers named $prefix after insert_buffer on $name"
  }
  lappend resized {*}$found
  puts "eco: buffer [[lindex $found 0] getName] on $name"
}
close $file

# SRAM inputs over 80% of the antenna rule without a diode's credit, or on a net that climbs to Metal4, get a diode
# beside the SRAM's edge, outside the floorplan's halo of 15.12 um, unless one lies within 40 um of the pin
# (flow/lib/eco.tcl).
set diode_pins [sram_inputs_without_diode 0.8 40.0]
# The SRAM inputs that the strict deck showed to need a constant of their own (flow/sgm_slice/antenna_pins.txt)
proc listed_antenna_pins {} {
  set block [ord::get_db_block]
  set pins {}
  set file [open $::env(FLOW_DIR)/sgm_slice/antenna_pins.txt]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line name pin
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {[llength $line] != 2 || $inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      utl::error FLW 80 "unparsed line in antenna_pins.txt: $line"
    }
    lappend pins [$inst findITerm $pin]
  }
  close $file
  return $pins
}
set diodes [place_sram_pin_diodes $diode_pins 15.12]
set own_cells {}
set own_nets {}
set index 0
foreach iterm [listed_antenna_pins] {
  if {[$block findInst own_constant_inverter_$index] eq "NULL"} {
    lassign [give_own_constant $iterm 15.12 $index] cells nets
    lappend own_cells {*}$cells
    lappend own_nets {*}$nets
  }
  incr index
}
puts "eco: [llength $diodes] diode(s) at SRAM inputs"

set held {}
foreach inst [$block getInsts] {
  if {$inst ni $resized && $inst ni $diodes && $inst ni $own_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set touched [dict create]
foreach net $own_nets {
  dict set touched $net 1
}
foreach inst [concat $resized $diodes $own_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
puts "eco: [llength $resized] cell(s) resized, [dict size $touched] net(s) routed again"

proc eco_route {label} {
  utl::teeStringBegin
  detailed_route -output_drc $::report_dir/$label.drc.rpt -droute_end_iter 20 -verbose 1
  set log [utl::teeStringEnd]
  set markers -1
  foreach {line count} [regexp -all -inline -line {Number of violations = (\d+)} $log] {
    set markers $count
  }
  puts "detailed route markers ($label): $markers"
  if {$markers != 0} {
    utl::error FLW 74 "the ECO's route left $markers marker(s), see $::report_dir/$label.drc.rpt"
  }
}
if {[llength $resized] || [llength $diodes] || [llength $own_cells]} {
  eco_route 5_3_eco
}

# The router also rewires neighbours of the touched nets, which can break the antenna rule on a net that passed
# before, so the routing stage's antenna rounds follow.
set round 0
while {[check_antennas -report_file $report_dir/5_3_eco.antenna_$round.rpt] && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -iterations 1
  eco_route 5_3_eco_antenna_$round
}
if {[check_antennas -report_file $report_dir/5_3_eco.antenna.rpt]} {
  utl::error FLW 75 "the ECO's route breaks an antenna rule, see $report_dir/5_3_eco.antenna.rpt"
}

# The database is written under a temporary name and takes the stage's name only once the checks below pass; a
# failed check leaves it for the next round.
write_db $build_dir/5_3_eco.unchecked.odb
set left [sram_inputs_without_diode 0.8 40.0]
set index 0
foreach iterm [listed_antenna_pins] {
  set inverter [$block findInst own_constant_inverter_$index]
  if {$inverter eq "NULL" || [[$inverter findITerm Y] getNet] ne [$iterm getNet]} {
    lappend left [list $iterm 0]
  }
  incr index
}
if {[llength $left]} {
  utl::error FLW 79 "SRAM inputs without the diode or the constant of their own that they need: [lmap entry $left {
    set iterm [lindex $entry 0]
    expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
  }]"
}

read_extracted 5_3_eco_after $corners
read_tree_constraints
set left [electrical_violators 5_3_eco_after]
puts "eco: [llength $left] pin(s) over a slew or capacitance limit after"
if {[llength $left]} {
  utl::error FLW 76 "pins still over their limit after the ECO: $left"
}
file rename -force $build_dir/5_3_eco.unchecked.odb $build_dir/5_3_eco.odb
