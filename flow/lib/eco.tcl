# Electrical ECO on a routed database: the pins over a slew or capacitance limit on extracted parasitics, and the
# next size of their drivers. Extraction rewrites the order of the routed wires (the router then reads some of
# them as non-orthogonal, DRT-1010), so the session that extracts never routes: one session chooses the sizes and
# writes them to a file, the next applies them to the routed database, routes, saves and then checks.

# The kit's nominal extraction with sign-off's spread (extract_corner_parasitics), one SPEF a corner.
proc read_extracted {label corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_dir/IHP_rcx_patterns.rules
  set raw $::build_dir/$label.spef.raw
  write_spef $raw
  set file [open $raw]
  set text [read $file]
  close $file
  file delete $raw
  foreach corner $corners {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set spef $::build_dir/${label}_$corner.spef
    set file [open $spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $spef
    file delete $spef
  }
}

# Pins over their slew or capacitance limit at any loaded corner, as {kind pin limit} from the tool's violator
# report. A line of the report that is neither a header nor a parsed pin stops the stage.
proc electrical_violators {label} {
  set path $::report_dir/$label.electrical.rpt
  utl::redirectFileBegin $path
  report_check_types -max_slew -max_capacitance -violators -digits 4
  utl::redirectFileEnd
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set found {}
  set kind ""
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match {Pin *} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {$line in {{max slew} {max capacitance}}} {
      set kind [lindex $line 1]
      continue
    }
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
      lappend found [list $kind $pin $limit]
      continue
    }
    utl::error FLW 70 "unparsed line in $path: $line"
  }
  return $found
}

# The cell that drives a pin's net.
proc net_driver {pin_name} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return [[sta::sta_to_db_pin $driver] getInst]
  }
  utl::error FLW 71 "no cell drives $pin_name"
}

# The next size of a buffer or inverter, or "" at the largest.
proc next_size {master_name} {
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master_name -> family size]} {
    utl::error FLW 72 "$master_name is not a buffer or inverter, so the ECO cannot size it"
  }
  set sizes {1 2 4 8 16}
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return ${family}_[lindex $sizes [expr {$index + 1}]]
}

# Upsizes the driver of each violator, a step at a time, until a slew is within slew_share of its limit at the
# worst loaded corner, or a capacitance is under its limit. Returns {instance master} pairs.
proc size_violator_drivers {violators slew_share} {
  set sizes [dict create]
  foreach entry $violators {
    lassign $entry kind pin limit
    set driver [net_driver $pin]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
      continue
    }
    set target [expr {$kind eq "slew" ? $slew_share * $limit : $limit}]
    while 1 {
      if {$kind eq "slew"} {
        set value [get_property [get_pins $pin] slew_max]
        if {$value <= $target} {
          break
        }
      }
      set next [next_size [[$driver getMaster] getName]]
      if {$next eq ""} {
        utl::error FLW 73 "[$driver getName] is at its largest size with $pin over $target"
      }
      $driver swapMaster [[ord::get_db] findMaster $next]
      dict set sizes [$driver getName] $next
      if {$kind ne "slew"} {
        break
      }
    }
    puts [format "eco: %s %s, driver %s to %s" $kind $pin [$driver getName] [[$driver getMaster] getName]]
  }
  return $sizes
}

# The violators whose driver is a gate with no larger size, as {net x y}: a buffer goes halfway between the driver
# and the centre of the net's loads, in um.
proc buffered_violator_nets {violators} {
  set found [dict create]
  foreach entry $violators {
    lassign $entry kind pin limit
    set driver [net_driver $pin]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {[$iterm isOutputSignal]} {
        set driver_x $x
        set driver_y $y
      } else {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
    set x [expr {($driver_x + $sum_x / $loads) / 2}]
    set y [expr {($driver_y + $sum_y / $loads) / 2}]
    dict set found [$net getName] [list [microns $x] [microns $y]]
    puts [format "eco: %s %s, driver %s has no larger size, buffer at %.1f %.1f" $kind $pin [$driver getName] \
      [microns $x] [microns $y]]
  }
  return $found
}

# The cumulative metal-to-gate ratio of a net without any diode's credit, the largest over its layers, from the
# router's checker. A report without a ratio stops the stage.
proc gate_only_ratio {net_name} {
  utl::redirectStringBegin
  check_antennas -net $net_name -verbose
  set text [utl::redirectStringEnd]
  set ratios [regexp -all -inline {Cumulative area ratio:\s+([\d.]+)\s*\n\s*Required ratio:\s+[\d.]+ \(Cumulative area\)} $text]
  if {![llength $ratios]} {
    utl::error FLW 78 "no cumulative area ratio for $net_name"
  }
  set worst 0.0
  foreach {match ratio} $ratios {
    set worst [expr {max($worst, $ratio)}]
  }
  return $worst
}

# The layers of a net's routed wire.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers [dict create]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  return [dict keys $layers]
}

# SRAM inputs whose net gathers more than share of the rule's ratio of 200 without a diode's credit, or climbs to
# Metal4, and that have no sg13g2_antennanp within reach um of the pin, as {iterm ratio}.
#
# The router's checker credits the driver's diffusion at every layer, but the strict deck credits a diode only on
# the layers up to those that join it to the gate. On R13 and R14 the strict deck reported 227.2 on Metal3 inside
# g_memory[1], behind pins of a constant net whose only path to its inverter runs on Metal4 (tie_share_zero_403),
# which the checker's ratios put far under the rule.
proc sram_inputs_without_diode {share reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  set ratios [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {![dict exists $ratios [$net getName]]} {
        dict set ratios [$net getName] [gate_only_ratio [$net getName]]
      }
      set ratio [dict get $ratios [$net getName]]
      if {$ratio <= $share * 200.0 && "Metal4" ni [wire_layers $net]} {
        continue
      }
      lassign [$iterm getAvgXY] ok px py
      set covered 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          continue
        }
        lassign [$other getAvgXY] ok dx dy
        if {abs($dx - $px) + abs($dy - $py) <= $reach * $dbu} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend found [list $iterm $ratio]
      }
    }
  }
  return $found
}

# A diode for each listed SRAM input, beside the SRAM's edge below the pin and outside its halo, for detailed
# placement to legalize.
proc place_sram_pin_diodes {entries halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  foreach entry $entries {
    lassign $entry iterm ratio
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] ok px py
    set gap [expr {round(($halo + 1.0) * $dbu)}]
    if {$py - [$box yMin] < [$box yMax] - $py} {
      set y [expr {[$box yMin] - $gap - [$master getHeight]}]
    } else {
      set y [expr {[$box yMax] + $gap}]
    }
    set index [llength $diodes]
    while {[$block findInst "sram_diode_$index"] ne "NULL"} {
      incr index
    }
    set name "sram_diode_$index"
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $px $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    puts [format "eco: diode %s for %s/%s (ratio %.1f without a diode)" $name [$inst getName] \
      [[$iterm getMTerm] getName] $ratio]
  }
  return $diodes
}

# A listed SRAM input leaves its shared constant net for a tie and an inverter of its own, placed below the pin
# outside the halo, as each constant input had its own tie cell in Release 1.0: the inverter's diffusion then
# joins the pin on the lowest layers. Returns the new cells and the nets to route.
proc give_own_constant {iterm halo index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set old [$iterm getNet]
  set driver ""
  foreach other [$old getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![regexp {^sg13g2_inv_} [[$driver getMaster] getName]]} {
    utl::error FLW 81 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on an inverter behind a tie"
  }
  set tie_net [[$driver findITerm A] getNet]
  set tie_master ""
  foreach other [$tie_net getITerms] {
    if {[$other isOutputSignal]} {
      set tie_master [[[$other getInst] getMaster] getName]
    }
  }
  if {$tie_master ni {sg13g2_tiehi sg13g2_tielo}} {
    utl::error FLW 82 "the inverter [$driver getName] is not behind a tie"
  }
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] ok px py
  set height [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]
  set gap [expr {round(($halo + 1.0) * $dbu)}]
  if {$py - [$box yMin] < [$box yMax] - $py} {
    set y [expr {[$box yMin] - $gap - $height}]
    set y2 [expr {$y - $height}]
  } else {
    set y [expr {[$box yMax] + $gap}]
    set y2 [expr {$y + $height}]
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] own_constant_tie_$index]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] own_constant_inverter_$index]
  set tie_out [odb::dbNet_create $block own_constant_tie_net_$index]
  set inverter_out [odb::dbNet_create $block own_constant_net_$index]
  [$tie findITerm [expr {$tie_master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $tie_out
  [$inverter findITerm A] connect $tie_out
  [$inverter findITerm Y] connect $inverter_out
  $iterm disconnect
  $iterm connect $inverter_out
  $inverter setLocation $px $y
  $tie setLocation $px $y2
  foreach cell [list $inverter $tie] {
    $cell setPlacementStatus PLACED
  }
  puts [format "eco: own constant for %s/%s (was on %s)" [$inst getName] [[$iterm getMTerm] getName] [$old getName]]
  return [list [list $tie $inverter] [list $old $tie_out $inverter_out]]
}

# The endpoints under a hold margin at one corner, as {net x y}: a buffer on the last net of each worst path that
# has a single load, halfway between its driver and that load, in um, so that it delays that path alone. A path
# with no such net stops the stage.
proc hold_buffer_nets {corner margin} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 1000 \
                      -endpoint_path_count 1] {
    set chosen ""
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [llength [net_loads $net]] == 1} {
        set chosen $iterm
      }
    }
    set endpoint [get_full_name [[$path_end path] pin]]
    if {$chosen eq ""} {
      utl::error FLW 86 "hold at $endpoint: no net of a single load on its path to buffer"
    }
    set net [$chosen getNet]
    lassign [$chosen getAvgXY] ok driver_x driver_y
    lassign [[lindex [net_loads $net] 0] getAvgXY] ok load_x load_y
    set x [expr {($driver_x + $load_x) / 2}]
    set y [expr {($driver_y + $load_y) / 2}]
    dict set found [$net getName] [list [microns $x] [microns $y]]
    puts [format "eco: hold %.4f ns at %s, buffer on %s at %.1f %.1f" [get_property $path_end slack] $endpoint \
      [$net getName] [microns $x] [microns $y]]
  }
  return $found
}
