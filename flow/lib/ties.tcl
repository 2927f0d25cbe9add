# Shared tie cells: each tie drives inverters, and each inverter a cluster of nearby constant inputs

# Liberty's default_max_fanout, which every output here inherits.
set ::tie_max_loads 8
# Bounding boxes of a cluster of pins (40 row pitches of 3.78 um) and of a tie's inverters (80 row pitches)
set ::tie_max_half_perimeter 151.2
set ::tie_max_half_perimeter_inverters 302.4
# Slow-corner wire: the platform's signal RC with sign-off's scale of 1.12, in pF/um and kohm/um.
set ::tie_wire_capacitance [expr {1.12 * 1.73072e-4}]
set ::tie_wire_resistance [expr {1.12 * 2.07259e-3}]
# Pins in one cluster, in pF: an inv_1's 0.3 pF less the most wire that a cluster's box allows (59 fF), with
# room for the other corners.
set ::tie_cluster_capacitance 0.200
# The tie's default_max_capacitance, and the inverters with their Liberty max_capacitance, in pF.
set ::tie_max_capacitance 0.300
# The top ties slice inputs whose pin capacitance in the slice's Liberty view reaches 0.396 pF on one wire (R12's
# views), more than 15% of an inv_8, so the list ends at inv_16. A slice's own clusters stay under 0.26 pF (0.2 pF
# of pins and at most 59 fF of wire), which an inv_8 takes at 15%, so inv_16 never serves there.
set ::constant_inverters {sg13g2_inv_1 0.3 sg13g2_inv_2 0.6 sg13g2_inv_4 1.2 sg13g2_inv_8 2.4 sg13g2_inv_16 4.8}
# An SRAM input allows 0.5952 ns of transition, and sign-off times an inverter behind a tie. At the slow corner an
# sg13g2_inv_1 gave 0.72 ns on about 90 fF and 0.60 ns on less than 75 fF of SRAM inputs, so an inverter on SRAM
# or block inputs is held to 15% of its max_capacitance, and any other to 80%.
set ::constant_block_share 0.15
set ::constant_share 0.8
# The SRAM pins' max_transition, the smallest of any load, in ns.
set ::tie_max_transition 0.5952

proc is_tie_master {master} {
  return [regexp {^sg13g2_tie(hi|lo)$} [$master getName]]
}

# The output net of an instance, or NULL.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tie_output_net {inst} {
  return [output_net $inst]
}

# The load pins of a net: every input pin of an instance on it.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The loads that count against the fanout limit: every load pin but an antenna diode's. Sign-off counts a diode as
# capacitance and not as fanout, and the routed top's antenna repair puts diodes on constant nets (R13: one on an
# inverter's net of eight inputs). A diode's pin capacitance still counts.
proc fanout_loads {net} {
  set loads {}
  foreach iterm [net_loads $net] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Liberty capacitance of a load pin at the slow corner, in pF.
proc pin_capacitance {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set port [$pin liberty_port]
  if {$port eq "NULL" || $port eq ""} {
    utl::error FLW 62 "no Liberty port for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {[$port capacitance [sta::cmd_scene] max] * 1e12}]
}

# {x_min y_min x_max y_max} in um of a list of {item x y capacitance ...} entries.
proc cluster_box {entries} {
  set x_min 1e30; set y_min 1e30; set x_max -1e30; set y_max -1e30
  foreach entry $entries {
    lassign $entry item x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  return [list $x_min $y_min $x_max $y_max]
}

proc half_perimeter {box} {
  lassign $box x_min y_min x_max y_max
  return [expr {($x_max - $x_min) + ($y_max - $y_min)}]
}

proc cluster_capacitance {entries} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 3]}]
  }
  return $sum
}

# Split entries into count clusters by cutting the longer side of their bounding box, each part taking entries in
# proportion to its share of the clusters. A cluster over the half-perimeter or capacitance bound is cut again.
proc bisect_loads {entries count max_half_perimeter} {
  set box [cluster_box $entries]
  if {$count == 1} {
    if {[llength $entries] == 1 || ([half_perimeter $box] <= $max_half_perimeter && \
        [cluster_capacitance $entries] <= $::tie_cluster_capacitance)} {
      return [list $entries]
    }
    set count 2
  }
  lassign $box x_min y_min x_max y_max
  set axis [expr {($x_max - $x_min) >= ($y_max - $y_min) ? 1 : 2}]
  set sorted [lsort -real -index $axis $entries]
  set total [llength $sorted]
  set first_count [expr {$count / 2}]
  set second_count [expr {$count - $first_count}]
  set first_size [expr {int(round(double($total) * $first_count / $count))}]
  set first_size [expr {min($first_size, $first_count * $::tie_max_loads, $total - 1)}]
  set first_size [expr {max($first_size, $total - $second_count * $::tie_max_loads, 1)}]
  return [concat \
    [bisect_loads [lrange $sorted 0 [expr {$first_size - 1}]] $first_count $max_half_perimeter] \
    [bisect_loads [lrange $sorted $first_size end] $second_count $max_half_perimeter]]
}

proc make_clusters {entries max_half_perimeter} {
  set count [expr {max(int(ceil(double([llength $entries]) / $::tie_max_loads)), \
                       int(ceil([cluster_capacitance $entries] / $::tie_cluster_capacitance)))}]
  return [bisect_loads $entries $count $max_half_perimeter]
}

# Centre in um of a list of {item x y ...} entries.
proc cluster_centre {entries} {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
}

# A new cell centred at x y (um), placed for the detailed placer to legalize.
proc place_new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Synthesis gives each constant input a tie of its own. After global placement the inputs of each value are cut
# into clusters, each driven by an inverter at the centre of the cluster's former ties; the inverters are cut into
# clusters in turn, each driven by a tie of the other value at their centre. The detailed placer legalizes both.
# Ties that drive a port stay as they are, and so do the metal revision's ties of the ID register (plan, Metal
# revisions), each on its own gate, so that a later revision can move that gate's input to the other constant.
proc is_metal_revision_tie {inst} {
  return [regexp {(^|[./\\])u_metal_revision_[0-9]+$} [$inst getName]]
}

proc share_tie_cells {label} {
  set block [ord::get_db_block]

  # loads by value: {iterm x y capacitance tie_x tie_y}
  set loads [dict create 1 {} 0 {}]
  set former {}
  set kept_apart 0
  set kept_revision 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_tie_master $master]} {
      continue
    }
    set net [output_net $inst]
    if {[is_metal_revision_tie $inst]} {
      incr kept_revision
      continue
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      incr kept_apart
      continue
    }
    lappend former $inst
    set value [expr {[$master getName] eq "sg13g2_tiehi"}]
    set box [$inst getBBox]
    set tie_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set tie_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach iterm [net_loads $net] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        utl::error FLW 60 "tie load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place"
      }
      dict lappend loads $value [list $iterm [microns $x] [microns $y] [pin_capacitance $iterm] $tie_x $tie_y]
    }
  }

  set file [open $::report_dir/$label.ties.rpt w]
  puts $file "Constant inputs in clusters of at most $::tie_max_loads pins, $::tie_max_half_perimeter um half-perimeter\
    and [expr {1000 * $::tie_cluster_capacitance}] fF of pins, each behind an inverter; inverters in clusters\
    of at most $::tie_max_loads within $::tie_max_half_perimeter_inverters um, each behind a tie."
  puts $file [format "%-6s %8s %10s %10s %8s %12s %10s" value loads "pins pF" inverters ties "max half-p." "max loads"]
  set inverters 0
  set ties 0
  set sizes [dict create]
  foreach value {1 0} {
    set entries [dict get $loads $value]
    if {![llength $entries]} {
      continue
    }
    set tie_master [expr {$value ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set worst_span 0.0
    set worst_loads 0

    # inverters
    set drivers {}
    foreach cluster [make_clusters $entries $::tie_max_half_perimeter] {
      set span [half_perimeter [cluster_box $cluster]]
      set load [expr {[cluster_capacitance $cluster] + 2 * $span * $::tie_wire_capacitance}]
      set share $::constant_share
      foreach entry $cluster {
        if {[[[[lindex $entry 0] getInst] getMaster] isBlock]} {
          set share $::constant_block_share
        }
      }
      set inverter ""
      foreach {master limit} $::constant_inverters {
        if {$load <= $share * $limit} {
          set inverter $master
          break
        }
      }
      if {$inverter eq ""} {
        utl::error FLW 63 "no inverter drives [format %.3f $load] pF"
      }
      lassign [cluster_centre [lmap entry $cluster {lrange $entry 3 end}]] x y
      set inst [place_new_cell $inverter tie_share_inverter_[incr inverters] $x $y]
      set net [odb::dbNet_create $block tie_share_[expr {$value ? "one" : "zero"}]_$inverters]
      [$inst findITerm Y] connect $net
      foreach entry $cluster {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      dict incr sizes $inverter
      set input [$inst findITerm A]
      lappend drivers [list $input $x $y [pin_capacitance $input]]
      set worst_span [expr {max($worst_span, $span)}]
      set worst_loads [expr {max($worst_loads, [llength $cluster])}]
    }

    # ties
    set level_ties 0
    foreach cluster [make_clusters $drivers $::tie_max_half_perimeter_inverters] {
      lassign [cluster_centre $cluster] x y
      set inst [place_new_cell $tie_master tie_share_tie_[incr ties] $x $y]
      set net [odb::dbNet_create $block tie_share_[expr {$value ? "zero" : "one"}]_tie_$ties]
      [$inst findITerm [expr {$value ? "L_LO" : "L_HI"}]] connect $net
      foreach entry $cluster {
        [lindex $entry 0] connect $net
      }
      incr level_ties
      set worst_span [expr {max($worst_span, [half_perimeter [cluster_box $cluster]])}]
      set worst_loads [expr {max($worst_loads, [llength $cluster])}]
    }
    puts $file [format "%-6s %8d %10.3f %10d %8d %12.1f %10d" $value [llength $entries] \
      [cluster_capacitance $entries] [llength $drivers] $level_ties $worst_span $worst_loads]
  }

  # former ties
  foreach inst $former {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  global_connect

  puts $file [format "%-28s %8d" "ties before" [expr {[llength $former] + $kept_apart + $kept_revision}]]
  puts $file [format "%-28s %8d" "ties driving a port, kept" $kept_apart]
  puts $file [format "%-28s %8d" "metal revision ties, kept" $kept_revision]
  puts $file [format "%-28s %8d" "ties after" [expr {$ties + $kept_apart + $kept_revision}]]
  puts $file "inverters: $sizes"
  close $file
  puts [exec cat $::report_dir/$label.ties.rpt]
}

# The nets that hold constants: each tie's net and each net of an inverter that a tie drives, as {driver net}.
proc constant_nets {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_tie_master [$inst getMaster]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    lappend found [list $inst $net]
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      if {[dict exists $::constant_inverters [[$load getMaster] getName]]} {
        lappend found [list $load [output_net $load]]
      }
    }
  }
  return $found
}

# Every constant net against its driver's limits: loads, capacitance (Liberty pins at the slow corner and the wire,
# routed or twice the pins' half-perimeter), and the wire's transition (2.2 times its Elmore delay). Fails the stage
# on a net over a bound, since sign-off checks no net that a tie drives.
proc report_tie_nets {label {routed 0}} {
  set ties 0
  set inverters 0
  set tie_area 0.0
  set inverter_area 0.0
  set worst_loads 0
  set worst_span 0.0
  set worst_length 0.0
  set worst_use 0.0
  set worst_transition 0.0
  set constant_loads 0
  set spare_loads 0
  set over {}
  set pairs [constant_nets]
  foreach pair $pairs {
    set driver_of_constant([lindex $pair 0]) 1
  }
  set routed_length [dict create]
  if {$routed} {
    # The tool's net lookup takes a bus bit's name without the database's escapes (u_ahb_slave.metal_revision[0]).
    set names [lmap pair $pairs {expr {[lindex $pair 1] eq "NULL" ? [continue] : [string map {\\ {}} [[lindex $pair 1] getName]]}}]
    set lengths $::report_dir/$label.constant_lengths.csv
    report_wire_length -net $names -detailed_route -file $lengths
    set file [open $lengths]
    foreach line [lrange [split [read $file] "\n"] 1 end] {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] >= 3} {
        dict set routed_length [lindex $fields 1] [lindex $fields 2]
      }
    }
    close $file
  }
  foreach pair $pairs {
    lassign $pair driver net
    set master [$driver getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[is_tie_master $master]} {
      incr ties
      set tie_area [expr {$tie_area + $area}]
      set limit $::tie_max_capacitance
    } else {
      incr inverters
      set inverter_area [expr {$inverter_area + $area}]
      set limit [dict get $::constant_inverters [$master getName]]
    }
    if {$net eq "NULL"} {
      continue
    }
    set entries {}
    set pins 0.0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      lappend entries [list $iterm [microns $x] [microns $y]]
      if {[$iterm isInputSignal]} {
        set pins [expr {$pins + [pin_capacitance $iterm]}]
      }
    }
    foreach iterm [net_loads $net] {
      if {![info exists driver_of_constant([$iterm getInst])]} {
        incr constant_loads
        incr spare_loads [is_spare [$iterm getInst]]
      }
    }
    set loads [expr {[llength [fanout_loads $net]] + [llength [$net getBTerms]]}]
    set span [half_perimeter [cluster_box $entries]]
    set length [expr {2 * $span}]
    if {$routed} {
      if {![dict exists $routed_length [$net getName]]} {
        utl::error FLW 64 "no routed length for [$net getName]"
      }
      set length [dict get $routed_length [$net getName]]
    }
    set wire [expr {$length * $::tie_wire_capacitance}]
    set use [expr {($pins + $wire) / $limit}]
    set transition [expr {2.2 * $length * $::tie_wire_resistance * ($wire / 2 + $pins)}]
    set worst_loads [expr {max($worst_loads, $loads)}]
    set worst_span [expr {max($worst_span, $span)}]
    set worst_length [expr {max($worst_length, $length)}]
    set worst_use [expr {max($worst_use, $use)}]
    set worst_transition [expr {max($worst_transition, $transition / $::tie_max_transition)}]
    if {$loads > $::tie_max_loads || $use > 1.0 || $transition > $::tie_max_transition} {
      lappend over "[$net getName] ($loads loads, [format %.1f [expr {1000 * ($pins + $wire)}]] fF,\
        [format %.3f $transition] ns)"
    }
  }
  set cell_area [cell_area]
  set file [open $::report_dir/$label.tie_nets.rpt w]
  puts $file [format "%-34s %10d" "tie cells" $ties]
  puts $file [format "%-34s %10.1f um2" "tie area" $tie_area]
  puts $file [format "%-34s %10.1f um2 (spares' %.1f um2 included)" "cell area" $cell_area [cell_area spares]]
  puts $file [format "%-34s %10.2f %%" "tie share of cell area" [expr {100.0 * $tie_area / $cell_area}]]
  puts $file [format "%-34s %10d" "inverters behind ties" $inverters]
  puts $file [format "%-34s %10.2f %%" "ties and inverters, share" [expr {100.0 * ($tie_area + $inverter_area) / $cell_area}]]
  puts $file [format "%-34s %10d" "constant loads" $constant_loads]
  puts $file [format "%-34s %10d" "constant loads on spare inputs" $spare_loads]
  puts $file [format "%-34s %10d (bound %d)" "most loads on a constant net" $worst_loads $::tie_max_loads]
  puts $file [format "%-34s %10.1f um" "largest half-perimeter" $worst_span]
  puts $file [format "%-34s %10.1f um (%s)" "longest constant net" $worst_length [expr {$routed ? "routed" : "twice the half-perimeter"}]]
  puts $file [format "%-34s %10.2f (bound 1)" "most capacitance over its limit" $worst_use]
  puts $file [format "%-34s %10.2f (bound 1)" "most transition over its limit" $worst_transition]
  puts $file [format "%-34s %10d" "constant nets over a bound" [llength $over]]
  close $file
  puts [exec cat $::report_dir/$label.tie_nets.rpt]
  if {[llength $over]} {
    utl::error FLW 61 "[llength $over] constant net(s) over a bound, first: [lindex $over 0]"
  }
}
