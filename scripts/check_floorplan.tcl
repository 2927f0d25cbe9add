# Floorplan and scan targets of a placed sgm_slice or sgm_top database

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set failures 0

# open items: a row "floorplan.LEVEL.NAME reason" in signoff/pending turns that FAIL into OPEN
set open_items {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^floorplan\.(\S+)\.(\S+)\s} $line -> row_level row_name] && $row_level eq $level} {
      lappend open_items $row_name
    }
  }
  close $file
}

proc result {name pass value limit {note ""}} {
  set line [string trim "$name $value $limit $note"]
  if {$pass} {
    puts "PASS $line"
  } elseif {$name in $::open_items} {
    puts "OPEN $line"
  } else {
    puts "FAIL $line"
    incr ::failures
  }
}

# A value that a flow script gives with a plain `set name value`
proc flow_setting {script name} {
  set file [open $::flow_dir/$::level/$script]
  set text [read $file]
  close $file
  if {[regexp -line "^\\s*set\\s+$name\\s+(\\S+)\\s*$" $text -> value]} {
    return $value
  }
  return none
}

proc lib_setting {script name} {
  set file [open $::flow_dir/lib/$script]
  set text [read $file]
  close $file
  if {[regexp -line "^\\s*set\\s+$name\\s+(\\S+)\\s*$" $text -> value]} {
    return $value
  }
  return none
}

proc microns {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

# Where a net comes from, through buffers: {port NAME}, {pin ITERM} or none
proc source_of {net} {
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

proc from_scan_enable {iterm} {
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  if {![info exists ::enable_source($net)]} {
    set ::enable_source($net) [expr {[source_of $net] eq {port scan_en}}]
  }
  return $::enable_source($net)
}

# Signal pins matching the patterns that lie off the edge or outside low to high along it (um)
proc pins_off_edge {patterns edge low high} {
  set die [$::block getDieArea]
  set found 0
  set off 0
  foreach term [$::block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND} || 1 ni [lmap pattern $patterns {string match $pattern $name}]} {
      continue
    }
    incr found
    set box [$term getBBox]
    switch $edge {
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set span [list [$box xMin] [$box xMax]] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set span [list [$box xMin] [$box xMax]] }
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set span [list [$box yMin] [$box yMax]] }
    }
    lassign $span start end
    if {![llength [$term getBPins]] || !$on_edge || [microns $start] < $low || [microns $end] > $high} {
      incr off
    }
  }
  return [expr {$found ? "$off/$found" : "none"}]
}

puts "floorplan check of $level on $database"
if {![file exists $database]} {
  result database:$database 0 missing present
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
# The aspect limit is the die's. The slice's outline follows from its four SRAMs and the lane band.
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
if {$level eq "sgm_top"} {
  result aspect [expr {$aspect <= 1.3}] [format %.3f $aspect] 1.3
}

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result unplaced_instances [expr {$unplaced == 0}] $unplaced 0

# layers
set signal_top [dict get {sgm_slice Metal4 sgm_top TopMetal1} $level]
set supply_top [dict get {sgm_slice TopMetal1 sgm_top TopMetal2} $level]
set routing [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set routing_db [expr {$routing eq "NULL" ? "none" : [$routing getName]}]
result routing_layer_db [expr {$routing_db eq $signal_top}] $routing_db $signal_top
set routing_flow [lindex [split [flow_setting setup.tcl signal_layers] -] end]
result routing_layer_flow [expr {$routing_flow eq $signal_top}] $routing_flow $signal_top

set pin_level 0
set supply_layers {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } else {
        set pin_level [expr {max($pin_level, [$layer getRoutingLevel])}]
      }
    }
  }
}
set pin_layer [expr {$pin_level ? [[$tech findRoutingLayer $pin_level] getName] : "none"}]
set limit_level [[$tech findLayer $signal_top] getRoutingLevel]
result signal_pin_layer [expr {$pin_level && $pin_level <= $limit_level}] $pin_layer $signal_top
set supply_layers [lsort -unique $supply_layers]
set supply_value [expr {[llength $supply_layers] ? [join $supply_layers ,] : "none"}]
result supply_pin_layer [expr {$supply_layers eq $supply_top}] $supply_value $supply_top

# spares
# Spare cells stay in the cell area and the utilization. Spare flops lie outside the chains with their scan
# enable held at 0, so the scan targets below count them apart; a spare flop whose output drives a net is in
# service and counts as a register.
set spare_prefix [lib_setting spares.tcl ::spare_prefix]
result spare_setting [expr {$spare_prefix ne "none"}] spare_prefix=$spare_prefix name
if {$spare_prefix eq "none"} {
  exit 1
}
proc is_spare {inst} {
  return [string match ${::spare_prefix}* [$inst getName]]
}

# scan replacement and enables
set flops {}
set spare_flops {}
set plain_flops 0
set gates 0
set gates_off 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master] && [is_spare $inst] && [[$inst findITerm Q] getNet] eq "NULL"} {
    lappend spare_flops $inst
  } elseif {[regexp {^sg13g2_sdf} $master]} {
    lappend flops $inst
    if {[is_spare $inst]} {
      puts "NOTE spare [$inst getName] drives [[[$inst findITerm Q] getNet] getName], so it counts as a register"
    }
  } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
    incr plain_flops
  } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
    incr gates
    incr gates_off [expr {![from_scan_enable [$inst findITerm SCE]]}]
  }
}
set all_flops [expr {[llength $flops] + [llength $spare_flops] + $plain_flops}]
result non_scan_flops [expr {$all_flops && !$plain_flops}] $plain_flops/$all_flops 0 \
  "([llength $spare_flops] spare flops among the scan flops)"
set enables_off 0
foreach inst $flops {
  incr enables_off [expr {![from_scan_enable [$inst findITerm SCE]]}]
}
result scan_enable_flops [expr {[llength $flops] && !$enables_off}] $enables_off/[llength $flops] 0 \
  "([llength $spare_flops] spare flops apart)"
result clock_gate_test_enable [expr {$gates && !$gates_off}] $gates_off/$gates 0

# scan chains
# Each chain is walked back from its scan_out port, through the flops' SCD pins and the slices' own chains, and
# counts only if it reaches a scan_in port.
set scan_flops [expr {[llength $flops] + [llength $spare_flops]}]
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} {
    continue
  }
  set chain {}
  lassign [source_of [$port getNet]] kind object
  while {$kind eq "pin" && [llength $chain] <= $scan_flops} {
    set inst [$object getInst]
    set master [$inst getMaster]
    set next "NULL"
    if {[regexp {^sg13g2_sdf} [$master getName]]} {
      lappend chain $inst
      set next [$inst findITerm SCD]
    } elseif {[$master isBlock]} {
      set next [$inst findITerm [string map {scan_out scan_in} [[$object getMTerm] getName]]]
    }
    if {$next eq "NULL"} {
      set kind none
    } else {
      lassign [source_of [$next getNet]] kind object
    }
  }
  if {$kind eq "port" && [string match scan_in* $object]} {
    foreach inst $chain {
      set chained($inst) 1
    }
  }
}
set unchained 0
foreach inst $flops {
  incr unchained [expr {![info exists chained($inst)]}]
}
set spares_chained 0
set spares_outside {}
foreach inst $spare_flops {
  if {[info exists chained($inst)]} {
    incr spares_chained
  } else {
    lappend spares_outside [$inst getName]
  }
}
result scan_chain_flops [expr {[llength $flops] && !$unchained}] $unchained/[llength $flops] 0 \
  "([llength $spares_outside] spare flops outside the chains, listed below)"
result spare_flops_chained [expr {!$spares_chained}] $spares_chained/[llength $spare_flops] 0
foreach name [lsort $spares_outside] {
  puts "NOTE outside the chains: spare $name"
}

# tie cells
# Every constant input hangs on an inverter that a tie drives, at most the flow's loads on each net, and on a
# routed level the ties' area is at most 1% of the cell area.
set tie_max_loads [lib_setting ties.tcl ::tie_max_loads]
result tie_setting [string is integer -strict $tie_max_loads] tie_max_loads=$tie_max_loads number
if {![string is integer -strict $tie_max_loads]} {
  exit 1
}
# Antenna diodes aside: sign-off counts a diode as capacitance, not as fanout, and a diode holds no constant.
proc net_load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend pins $iterm
    }
  }
  return $pins
}
set ties 0
set tie_area 0.0
set inverter_area 0.0
set standard_area 0.0
set spares 0
set spare_area 0.0
set worst_loads 0
set direct 0
set constant_loads 0
set spare_loads 0
set revision_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {fill|decap|tap} $name]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set standard_area [expr {$standard_area + $area}]
  if {[is_spare $inst]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  }
  if {![regexp {^sg13g2_tie(hi|lo)$} $name]} {
    continue
  }
  incr ties
  set tie_area [expr {$tie_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set net [[$inst findITerm [expr {$name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }

  # The ID register's metal revision bits keep a tie each on their own gate (plan, Metal revisions).
  if {[regexp {(^|[./\\])u_metal_revision_[0-9]+$} [$inst getName]] && [llength [net_load_pins $net]] == 1} {
    incr revision_ties
    continue
  }
  set pins [net_load_pins $net]
  set worst_loads [expr {max($worst_loads, [llength $pins])}]
  foreach iterm $pins {
    set load [$iterm getInst]
    if {![regexp {^sg13g2_inv_} [[$load getMaster] getName]]} {
      incr direct
      continue
    }
    set inverter_area [expr {$inverter_area + [microns [[$load getMaster] getWidth]] * [microns [[$load getMaster] getHeight]]}]
    set inverter_net [[$load findITerm Y] getNet]
    set worst_loads [expr {max($worst_loads, [llength [net_load_pins $inverter_net]])}]
    foreach pin [$inverter_net getITerms] {
      if {[$pin isInputSignal]} {
        incr constant_loads
        incr spare_loads [is_spare [$pin getInst]]
      }
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ![regexp {^sg13g2_inv_} [[[$pin getInst] getMaster] getName]]} {
      incr constant_loads
      incr spare_loads [is_spare [$pin getInst]]
    }
  }
}
result tie_loads [expr {$ties > 0 && $worst_loads <= $tie_max_loads}] $worst_loads $tie_max_loads
result tie_direct_inputs [expr {$direct == 0}] $direct 0
puts "NOTE metal_revision_ties $revision_ties (each on the one gate of its ID bit)"
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tie_share [expr {100.0 * $tie_area / $standard_area}]
set constant_share [expr {100.0 * ($tie_area + $inverter_area) / $standard_area}]
set spare_note [format "(cell area %.1f um2 with %d spares of %.1f um2)" $standard_area $spares $spare_area]
if {$routed} {
  result tie_share [expr {$tie_share <= 1.0}] [format %.2f $tie_share] 1.00 $spare_note
} else {
  puts "SKIP tie_share [format %.2f $tie_share] 1.00 (placed: the tree and repair still add cells) $spare_note"
}
puts "NOTE constant_share [format %.2f $constant_share] (ties and the inverters behind them, no target)"
puts "NOTE constant_loads $constant_loads (every input behind a tie, diodes included; spare inputs among them: $spare_loads)"

if {$level eq "sgm_slice"} {
  set sram_master [flow_setting setup.tcl sram_master]
  set halo [flow_setting floorplan.tcl halo]
  set growth [flow_setting floorplan.tcl repair_growth]
  set settings_known [expr {[string is double -strict $halo] && [string is double -strict $growth]}]
  result flow_settings $settings_known halo=$halo,repair_growth=$growth numbers
  if {!$settings_known} {
    exit 1
  }
  set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]

  # SRAM rows
  # The south row is MX and the north row R0, so that both rows' pins face the lane band between them.
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams $inst
    }
  }
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set sides [dict create south 0 north 0]
  foreach sram $srams {
    set box [$sram getBBox]
    dict incr sides [expr {[$box yMin] + [$box yMax] < 2 * $middle_y ? "south" : "north"}]
  }
  set counts "[dict get $sides south]+[dict get $sides north]"
  result sram_rows [expr {$counts eq "2+2"}] $counts 2+2

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set grid [$tech getManufacturingGrid]
  foreach sram $srams {
    set name [$sram getName]
    set box [$sram getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set expected [expr {$centre_y < $middle_y ? "south/MX/up" : "north/R0/down"}]
    set pin_sum 0.0
    set pin_count 0
    foreach iterm [$sram getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set pin_box [$iterm getBBox]
        set pin_sum [expr {$pin_sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pin_count
      }
    }
    set facing [expr {$pin_sum / $pin_count > $centre_y ? "up" : "down"}]
    set actual [lindex [split $expected /] 0]/[$sram getOrient]/$facing
    result sram:$name [expr {$actual eq $expected}] $actual $expected

    set outside [expr {max([$core xMin] - [$box xMin], [$core yMin] - [$box yMin], \
      [$box xMax] - [$core xMax], [$box yMax] - [$core yMax], 0)}]
    result sram_in_core:$name [expr {$outside == 0}] [format %.2f [microns $outside]] 0.00
    lassign [$sram getOrigin] x y
    set off_grid [expr {max($x % $grid, $y % $grid)}]
    result sram_on_grid:$name [expr {$off_grid == 0}] [format %.3f [microns $off_grid]] 0.000

    # The flow keeps the halo by cutting the rows, so the nearest row on any side gives its width. Cells are left
    # to the placer's own legality check, since a global placement may still overlap the SRAMs.
    set clearance inf
    foreach row $rows {
      lassign $row xl yl xh yh
      set gap [expr {max($xl - [$box xMax], [$box xMin] - $xh, $yl - [$box yMax], [$box yMin] - $yh)}]
      set clearance [expr {min($clearance, $gap)}]
    }
    result sram_halo:$name [expr {$clearance >= $halo_dbu}] [format %.2f [microns $clearance]] $halo
  }

  # pin column
  # The column runs from the SRAMs' east halo to the core's east edge, and every signal pin lies on its north edge.
  set sram_east 0
  foreach sram $srams {
    set sram_east [expr {max($sram_east, [[$sram getBBox] xMax])}]
  }
  set column_west [microns [expr {$sram_east + $halo_dbu}]]
  set column_width [expr {[microns [$core xMax]] - $column_west}]
  result pin_column_width [expr {$column_width >= 160.0}] [format %.2f $column_width] 160.00
  set off [pins_off_edge {*} north $column_west [microns [$die xMax]]]
  result pins_north_in_column [string match 0/* $off] $off 0

  # utilization
  # Standard cells but fill, decap and taps, over the core less the SRAMs and their halos. Clock tree, hold and
  # repair buffers still come after placement, so an unrouted slice is projected to its routed figure: the spares,
  # ties and tie inverters stay as placed, and the other cells grow as Release 1.1's did from global placement to
  # routing (run M6: 250,197 um2 to 279,761 um2).
  set placed_growth 1.118
  set free [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  foreach sram $srams {
    set box [$sram getBBox]
    set keepout [odb::newSetFromRect [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    set free [odb::subtractSet $free $keepout]
  }
  set free_area 0.0
  foreach rect [odb::getRectangles $free] {
    set free_area [expr {$free_area + [microns [$rect dx]] * [microns [$rect dy]]}]
  }
  set cell_area 0.0
  set placed_spare_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {fill|decap|tap} [$master getName]]} {
      continue
    }
    if {[$inst isPlaced]} {
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      set cell_area [expr {$cell_area + $area}]
      if {[is_spare $inst]} {
        set placed_spare_area [expr {$placed_spare_area + $area}]
      }
      if {[is_spare $inst] || [regexp {^sg13g2_tie} [$master getName]] || [string match tie_share_inverter* [$inst getName]]} {
        set fixed_area [expr {$fixed_area + $area}]
      }
    }
  }
  set utilization [expr {100.0 * $cell_area / $free_area}]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set low 50.0
  set high 54.0
  if {$routed} {
    set name utilization_routed
    set judged $utilization
    set note [format "(cells %.1f um2 with the spares' %.1f um2)" $cell_area $placed_spare_area]
  } else {
    set name utilization_placed
    set judged [expr {100.0 * (($cell_area - $fixed_area) * $placed_growth + $fixed_area) / $free_area}]
    set note [format "(placed %.2f%%, cells %.1f um2 with the spares' %.1f um2, %.1f um2 of spares, ties and tie\
      inverters held, the rest grown by %.3f)" $utilization $cell_area $placed_spare_area $fixed_area $placed_growth]
  }
  result $name [expr {$low <= $judged && $judged <= $high}] [format %.2f $judged] [format %.2f-%.2f $low $high] $note
}

if {$level eq "sgm_top"} {
  set slice_master [flow_setting setup.tcl slice_master]

  # slices
  set placements {u_slice0 SW/R0 u_slice1 SE/MY u_slice2 NE/R180 u_slice3 NW/MX}
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set found 0
  foreach {name expected} $placements {
    set inst [$block findInst $name]
    set actual none
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $slice_master} {
      set box [$inst getBBox]
      set corner [expr {[$box yMin] + [$box yMax] < 2 * $middle_y ? "S" : "N"}]
      append corner [expr {[$box xMin] + [$box xMax] < 2 * $middle_x ? "W" : "E"}]
      set actual $corner/[$inst getOrient]
      set boxes($name) $box
      incr found
    }
    result slice:$name [expr {$actual eq $expected}] $actual $expected
  }
  if {$found != 4} {
    exit 1
  }

  # channel and band
  set channel_south [microns [expr {[$boxes(u_slice1) xMin] - [$boxes(u_slice0) xMax]}]]
  set channel_north [microns [expr {[$boxes(u_slice2) xMin] - [$boxes(u_slice3) xMax]}]]
  result channel_width_south [expr {$channel_south > 0 && $channel_south <= 50.0}] [format %.2f $channel_south] 50.00
  result channel_width_north [expr {$channel_north > 0 && $channel_north <= 50.0}] [format %.2f $channel_north] 50.00
  set band_south [microns [expr {max([$boxes(u_slice0) yMax], [$boxes(u_slice1) yMax])}]]
  set band_north [microns [expr {min([$boxes(u_slice2) yMin], [$boxes(u_slice3) yMin])}]]
  set band_height [expr {$band_north - $band_south}]
  result band_height [expr {$band_height > 0}] [format %.2f $band_height] >0
  set sram_master [flow_setting setup.tcl sram_master]
  set srams 0
  set outside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      incr srams
      set box [$inst getBBox]
      incr outside [expr {[microns [$box yMin]] < $band_south || [microns [$box yMax]] > $band_north}]
    }
  }
  result srams_outside_band [expr {$srams && !$outside}] $outside/$srams 0

  # pins
  set channel_west [microns [$boxes(u_slice0) xMax]]
  set channel_east [microns [$boxes(u_slice1) xMin]]
  set off [pins_off_edge {pix_* disp_* clk rst_n} south $channel_west $channel_east]
  result pins_south_in_channel [string match 0/* $off] $off 0
  set off [pins_off_edge {ahb_* hclk hresetn scan_* test_mode} west $band_south $band_north]
  result pins_west_in_band [string match 0/* $off] $off 0
}

exit [expr {$failures > 0}]
