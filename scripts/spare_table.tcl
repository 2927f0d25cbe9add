# Spare cells of a level: clusters, coverage of the logic and the spares within reach of each unit (openroad)

set failures 0

proc result {pass name text} {
  puts [format "%-4s %-40s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
  if {!$pass} {
    incr ::failures
  }
}

proc stop {name text} {
  result 0 $name $text
  exit 1
}

# inputs
foreach variable {SPARE_DB SPARE_LEVEL SPARE_RUN SPARE_OUT PLATFORM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop spare_table/input "$variable is not set"
  }
}
set database $::env(SPARE_DB)
set level $::env(SPARE_LEVEL)
set run $::env(SPARE_RUN)
set output $::env(SPARE_OUT)
set reach [expr {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ne "" ? $::env(SPARE_REACH) : 150}]
if {![string is double -strict $reach] || $reach <= 0} {
  stop spare_table/input "SPARE_REACH is not a positive number: $reach"
}
if {$level ni {sgm_slice sgm_top}} {
  stop spare_table/input "SPARE_LEVEL is neither sgm_slice nor sgm_top: $level"
}

# typical Liberty
# Leakage and the flip-flop masters come from the kit's typical library; a register is any cell with an ff group.
set liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {![file readable $liberty]} {
  stop spare_table/liberty "missing $liberty"
}
set corner ""
set leakage_unit ""
set leakage [dict create]
set flop_masters [dict create]
set cell ""
set file [open $liberty]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*library\s*\(\s*"?([^")\s]+)} $line -> name]} {
    set corner $name
  } elseif {[regexp {^\s*leakage_power_unit\s*:\s*"?([^";\s]+)} $line -> unit]} {
    set leakage_unit $unit
  } elseif {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> name]} {
    set cell $name
  } elseif {[regexp {^\s*cell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;} $line -> value] && $cell ne ""} {
    dict set leakage $cell $value
  } elseif {[regexp {^\s*ff\s*\(} $line] && $cell ne ""} {
    dict set flop_masters $cell 1
  }
}
close $file
if {$corner eq "" || $leakage_unit ne "1pW" || [dict size $leakage] == 0 || [dict size $flop_masters] == 0} {
  stop spare_table/liberty "unparsed $liberty (library '$corner', leakage unit '$leakage_unit',\
    [dict size $leakage] leakage values, [dict size $flop_masters] flip-flops)"
}

# database
if {![file readable $database]} {
  stop spare_table/database "missing $database"
}
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  stop spare_table/database "unread $database: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# OpenDB keeps the escapes of hierarchical names (g_lane\[3\]); patterns match the name without them.
proc plain_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

# The input port that a clock pin's tree starts from, through buffers, inverters and clock gates, or "none".
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return none
  }
  set net [$iterm getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      return none
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

# A spare is in use once an ECO has wired it: an output drives a net, or a diode sits on a net that no tie step made.
proc spare_used {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
      if {$net ne "NULL"} {
        return 1
      }
    } elseif {$net ne "NULL" && ![string match tie_share_* [$net getName]] && [$mterm getName] ne "CLK"} {
      set signal 1
    }
  }
  return [expr {!$outputs && [info exists signal]}]
}

proc spare_kind {master_name} {
  if {[dict exists $::flop_masters $master_name]} {
    return flop
  }
  switch -glob $master_name {
    sg13g2_antenna* { return diode }
    sg13g2_inv_* { return inverter }
    sg13g2_buf_* { return buffer }
    sg13g2_mux* { return multiplexer }
  }
  return gate
}

# cells of the level
# Area counts as the flow's cell_area does: every standard cell but fill and decap. Leakage counts every
# standard cell, decap included, since decap leaks too.
set cell_area 0.0
set cell_leakage 0.0
set no_leakage [dict create]
set spares {}
set logic {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $leakage $master_name]} {
    set cell_leakage [expr {$cell_leakage + [dict get $leakage $master_name]}]
  } else {
    dict incr no_leakage $master_name
  }
  set filler [regexp {_(fill|decap)_} $master_name]
  if {!$filler} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  if {[regexp {^spare_(c[0-9]+)_\S+_[a-z]$} [$inst getName] -> cluster]} {
    lappend spares [list $inst $cluster [spare_kind $master_name] [spare_used $inst]]
    continue
  }
  if {![$inst isPlaced] || $filler || [regexp {^sg13g2_(tiehi|tielo|antenna)} $master_name]} {
    continue
  }
  lappend logic $inst
  if {[dict exists $flop_masters $master_name]} {
    lappend registers $inst
  }
}
if {[dict size $no_leakage]} {
  stop spare_table/liberty "no cell_leakage_power in $corner for [join [dict keys $no_leakage] {, }]"
}

# clusters
set clusters [dict create]
set spare_area 0.0
set spare_leakage 0.0
set totals [dict create gate 0 inverter 0 buffer 0 multiplexer 0 flop 0 diode 0]
set used_total 0
foreach entry $spares {
  lassign $entry inst cluster kind used
  incr used_total $used
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set spare_leakage [expr {$spare_leakage + [dict get $leakage [$master getName]]}]
  dict incr totals $kind
  dict lappend clusters $cluster $entry
}
set cluster_rows {}
set centres {}
set spare_places {}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set counts [dict create gate 0 inverter 0 buffer 0 multiplexer 0 flop 0 diode 0]
  set sum_x 0.0
  set sum_y 0.0
  set clock none
  set used_count 0
  set cells [dict get $clusters $cluster]
  foreach entry $cells {
    lassign $entry inst cluster kind used
    incr used_count $used
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr counts $kind
    set port ""
    if {$kind eq "flop"} {
      set port [clock_port $inst]
      set clock $port
    }
    lappend spare_places [list $kind $x $y $port $used]
  }
  set x [expr {$sum_x / [llength $cells]}]
  set y [expr {$sum_y / [llength $cells]}]
  lappend centres [list $x $y]
  lappend cluster_rows [concat [list $cluster [format %.1f $x] [format %.1f $y] $clock] [dict values $counts] \
    [list $used_count]]
}

if {![dict size $clusters]} {
  result 0 spare_reach/$level/clusters "no spare cells in $database"
}

# coverage
set worst 0.0
set beyond {}
if {[llength $centres]} {
  foreach inst $logic {
    lassign [centre $inst] x y
    set nearest 1e30
    foreach point $centres {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $reach} {
      lappend beyond [list [plain_name $inst] [[$inst getMaster] getName] $nearest]
    }
  }
}
set beyond [lsort -real -decreasing -index 2 $beyond]

# units
# Each unit is {name patterns}; an empty pattern list takes every register that no other unit took.
if {$level eq "sgm_slice"} {
  set units {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend units lane_$lane [list "g_lane\\\[$lane\\\].*"]
  }
  lappend units minimum_tree {minimum_vertical_* pair_minimum*} pipeline_settings {}
} else {
  set units {
    census_front {u_census_front.*}
    ahb_slave {u_ahb_slave.*}
    settings_status_cdc {u_settings_cdc.* u_status_cdc.*}
    frame_control {u_frame_control.*}
    min_exchange {u_min_exchange.*}
    winner {u_winner.*}
    subpixel {u_subpixel.*}
    slot_delay {u_slot_delay.*}
    median {u_median.*}
    output_fifo {u_output_fifo.*}
    reset_sync {u_reset_sync.*}
  }
}
# The units that a change of about 30 gates and 4 flip-flops must fit in; the rest are reported.
set judged [dict keys $units]
if {$level eq "sgm_top"} {
  set judged {census_front ahb_slave frame_control winner subpixel median}
}
set members [dict create]
set outside {}
foreach inst $registers {
  set name [plain_name $inst]
  set found ""
  set rest ""
  foreach {unit patterns} $units {
    if {![llength $patterns]} {
      set rest $unit
    }
    foreach pattern $patterns {
      if {$found eq "" && [string match $pattern $name]} {
        set found $unit
      }
    }
  }
  if {$found eq ""} {
    set found $rest
  }
  if {$found eq ""} {
    lappend outside $name
  } else {
    dict lappend members $found [concat [centre $inst] [list [clock_port $inst]]]
  }
}

# A spare counts for a unit when it lies within reach of any one of the unit's registers.
proc within_reach {x y points} {
  foreach point $points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $::reach} {
      return 1
    }
  }
  return 0
}

set minimum_gates 30
set minimum_flops 4
set unit_rows {}
foreach {unit patterns} $units {
  set points {}
  if {[dict exists $members $unit]} {
    set points [dict get $members $unit]
  }
  set ports [dict create]
  foreach point $points {
    dict incr ports [lindex $point 2]
  }
  set clock none
  set most 0
  foreach port [lsort [dict keys $ports]] {
    if {$port ne "none" && [dict get $ports $port] > $most} {
      set clock $port
      set most [dict get $ports $port]
    }
  }
  set gates 0
  set flops 0
  set gates_used 0
  set flops_used 0
  foreach place $spare_places {
    lassign $place kind x y port used
    if {$kind eq "diode" || ($kind eq "flop" && ($port ne $clock || $clock eq "none"))} {
      continue
    }
    if {![within_reach $x $y $points]} {
      continue
    }
    if {$kind eq "flop"} {
      incr flops
      incr flops_used $used
    } else {
      incr gates
      incr gates_used $used
    }
  }
  set pass [expr {[llength $points] > 0 && $gates >= $minimum_gates && $flops >= $minimum_flops}]
  set text "registers [llength $points], gates $gates, flip-flops $flops of $clock within $reach um\
    (at least $minimum_gates and $minimum_flops); in use $gates_used and $flops_used"
  set shown "every other register"
  if {[llength $patterns]} {
    set shown [join [lmap pattern $patterns {string map {\\ {}} "``$pattern``"}] ", "]
  }
  if {![llength $points]} {
    set text "no placed registers match: [string map {`` {}} $shown]"
  }
  if {$unit in $judged} {
    result $pass spare_reach/$level/$unit $text
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
  } else {
    puts [format "%-4s %-40s %s" INFO spare_reach/$level/$unit $text]
    set verdict "reported"
  }
  lappend unit_rows [list $unit $shown [llength $points] $clock $gates $gates_used [expr {$gates - $gates_used}] \
    $flops $flops_used [expr {$flops - $flops_used}] $verdict]
}
if {[llength $outside]} {
  puts "registers outside every unit: [llength $outside], first [lindex $outside 0]"
}

# report
proc rst_table {header rows} {
  set widths {}
  foreach heading $header {
    lappend widths [string length $heading]
  }
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach value $row width $widths {
      lappend cells [format "%-*s" $width $value]
    }
    lappend lines [string trimright [join $cells " "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

proc share {part whole} {
  return [expr {$whole > 0 ? [format "%.2f%%" [expr {100.0 * $part / $whole}]] : "n/a"}]
}

set spare_count [llength $spares]
set gate_count [expr {$spare_count - [dict get $totals flop] - [dict get $totals diode]}]
set summary [list \
  [list Clusters [dict size $clusters] ""] \
  [list Spares $spare_count ""] \
  [list "Gates (inverters, buffers and multiplexers included)" $gate_count ""] \
  [list Flip-flops [dict get $totals flop] ""] \
  [list Diodes [dict get $totals diode] ""] \
  [list "In use (wired by an ECO)" $used_total ""] \
  [list "Area (um2)" [format %.1f $spare_area] "[share $spare_area $cell_area] of [format %.1f $cell_area]"] \
  [list "Leakage at $corner (nW)" [format %.2f [expr {$spare_leakage / 1000}]] \
    "[share $spare_leakage $cell_leakage] of [format %.2f [expr {$cell_leakage / 1000}]]"]]

set text {}
lappend text ".. Generated by scripts/spare_table.tcl from $database, run $run." ""
lappend text $level [string repeat - [string length $level]] ""
lappend text "In run $run, $level carries [dict size $clusters] clusters of spare cells. Area shares are of the\
  level's cell area (every standard cell but fill and decap); leakage shares are of every standard cell's\
  leakage, decap included." ""
lappend text [rst_table {Item Value Share} $summary] ""
lappend text "Clusters" "~~~~~~~~" ""
lappend text "A cluster's centre is the mean of its cells' centres, in um. The clock is the port that its\
  flip-flop's clock tree starts from. A spare is in use once an ECO has wired it: an output drives a net, or\
  a diode sits on a signal net." ""
set header {Cluster x y Clock {Logic gates} Inverters Buffers Multiplexers Flip-flops Diodes {In use}}
lappend text [rst_table $header $cluster_rows] ""
lappend text "Coverage" "~~~~~~~~" ""
if {[llength $centres]} {
  lappend text "Of [llength $logic] logic cells, the farthest lies [format %.1f $worst] um from its nearest cluster\
    centre (Manhattan); [llength $beyond] lie beyond the reach of $reach um." ""
} else {
  lappend text "There is no cluster, so none of the [llength $logic] logic cells has a spare within reach." ""
}
if {[llength $beyond]} {
  set rows {}
  foreach entry [lrange $beyond 0 49] {
    lassign $entry name master distance
    lappend rows [list "``$name``" $master [format %.1f $distance]]
  }
  lappend text [rst_table {Cell Master {Distance (um)}} $rows] ""
  if {[llength $beyond] > 50} {
    lappend text "The other [expr {[llength $beyond] - 50}] cells beyond the reach lie nearer." ""
  }
}
lappend text "Units" "~~~~~" ""
lappend text "A unit is located by its registers. Its spares are those within $reach um of at least one of\
  them; flip-flops count only on the unit's own clock, the port that most of its registers trace back to.\
  Each unit needs $minimum_gates gates (inverters, buffers and multiplexers included, diodes not) and\
  $minimum_flops flip-flops as placed; the result judges that, and the table gives beside it the spares in use\
  and those left." ""
lappend text [rst_table {Unit {Register names} Registers Clock Gates {Gates used} {Gates left} Flip-flops \
  {Flip-flops used} {Flip-flops left} Result} $unit_rows]
if {[llength $outside]} {
  lappend text "" "[llength $outside] registers belong to no unit, among them ``[lindex $outside 0]``."
}

if {[catch {
  set file [open $output w]
  puts $file [join $text \n]
  close $file
} message]} {
  stop spare_table/output "unwritten $output: $message"
}

puts [format "%s: %d clusters, %d spares (%d gates, %d flip-flops, %d diodes), %.1f um2 (%s), %.2f nW (%s)" \
  $level [dict size $clusters] $spare_count $gate_count [dict get $totals flop] [dict get $totals diode] \
  $spare_area [share $spare_area $cell_area] [expr {$spare_leakage / 1000}] [share $spare_leakage $cell_leakage]]
puts [format "%s: %d logic cells, worst distance %.1f um, %d beyond %s um" $level [llength $logic] $worst \
  [llength $beyond] $reach]
exit [expr {$failures > 0}]
