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
