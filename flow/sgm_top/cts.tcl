# sgm_top clock trees below the H-tree: the top's own registers and SRAMs on the branch from the centre, and hclk

source $::env(FLOW_DIR)/sgm_top/setup.tcl
source $::env(FLOW_DIR)/sgm_top/clocking.tcl
load_corners 4_1_htree
set block [ord::get_db_block]
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the registers, so they leave
# the branch now and join leaf nets of the register tree afterwards.
set sram_pins {}
foreach sram [instances_of $sram_master] {
  foreach name {A_CLK B_CLK} {
    set iterm [$sram findITerm $name]
    $iterm disconnect
    lappend sram_pins $iterm
  }
}

# trees
# Only the top's branch, the clock gates' outputs and hclk get trees, and the H-tree above them stays as the
# script built it. The kit's fanout limit of 8 binds clock nets too. The tree's nets get no wider rule, since the
# global router counted each such net as hundreds of tracks in the crowded centre of the band.
set tree_nets [list ${clock_cell_prefix}top hclk]
foreach gate [instances_of sg13g2_slgcp_1] {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 -balance_levels \
  -dont_use_dummy_load -apply_ndr none
hold_spare_flops
set_propagated_clock [all_clocks]

# The register tree: the nets that the branch reaches through buffers alone, with their drivers' arrivals.
proc register_tree {root} {
  set nets [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
    if {[string match clkbuf* [[$driver getInst] getName]]} {
      dict set nets $net [list $driver $loads [clock_arrival [iterm_name $driver] slow max]]
    }
  }
  return $nets
}

# The tree net nearest in arrival to a target, among those with room for more loads within reach of a point.
proc closest_tree_net {nets point target room} {
  lassign $point x y
  foreach reach {300 600 4000} {
    set best ""
    dict for {net entry} $nets {
      lassign $entry driver loads arrival
      lassign [$driver getAvgXY] ok driver_x driver_y
      set distance [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      if {$loads + $room > 8 || $distance > $reach} {
        continue
      }
      set miss [expr {abs($arrival - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  utl::error FLW 44 "no tree net with room for $room load(s)"
}

# clock gates onto the register tree
# The tree builder hangs the clock gates high on a tree of their own, so their registers would run up to 1.3 ns
# ahead of the others. Each gate moves to the register tree's net whose arrival, plus the gate and its own
# subtree, meets the mean arrival of the ungated registers. The gates' old tree is removed once it drives nothing.
estimate_parasitics -placement
set gates [instances_of sg13g2_slgcp_1]
set ungated {}
foreach iterm [[$block findNet ${clock_cell_prefix}top] getITerms] {
  set inst [$iterm getInst]
  if {[string match clkbuf_regs* [$inst getName]]} {
    set regs_root [[$inst findITerm X] getNet]
  }
}
foreach iterm [clock_sinks $regs_root] {
  lappend ungated [iterm_name $iterm]
}
set register_mean [mean_arrival $ungated slow]
set subtree_delays [dict create]
foreach gate $gates {
  set gated [lmap iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {iterm_name $iterm}]
  dict set subtree_delays $gate [expr {[mean_arrival $gated slow] - [clock_arrival [$gate getName]/CLK slow max]}]
}
set tree [register_tree $regs_root]
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  lassign [$clock_pin getAvgXY] ok x y
  set net [closest_tree_net $tree [list $x $y] [expr {$register_mean - [dict get $subtree_delays $gate]}] 1]
  $clock_pin disconnect
  $clock_pin connect $net
  dict set tree $net [lreplace [dict get $tree $net] 1 1 [expr {[lindex [dict get $tree $net] 1] + 1}]]
}
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && [llength [[[$inst findITerm X] getNet] getITerms]] == 1} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts [format "clock gates: %d moved onto the register tree (mean %.3f ns), %d idle tree buffers removed" \
  [llength $gates] $register_mean $removed]

# SRAMs onto the register tree
# Each SRAM's two clock pins join the net of the ungated tree nearest to the registers' mean arrival.
estimate_parasitics -placement
set tree [register_tree $regs_root]
foreach {clock_a clock_b} $sram_pins {
  lassign [$clock_a getAvgXY] ok x y
  set net [closest_tree_net $tree [list $x $y] $register_mean 2]
  $clock_a connect $net
  $clock_b connect $net
  dict set tree $net [lreplace [dict get $tree $net] 1 1 [expr {[lindex [dict get $tree $net] 1] + 2}]]
  puts "[[$clock_a getInst] getName]: clock pins on [$net getName]"
}

# spare flip-flops on branch nets
# The tree builder can hang a spare flip-flop on a net that also drives tree buffers, far from them (R26: at the
# end of a 1,350 um branch net, 190 ps of clock slew at the typical corner against sign-off's 150 ps). Each such
# spare moves to the leaf net of the register tree nearest to the registers' mean arrival within reach, as the
# SRAMs do. The functional registers stay where the tree builder put them.
estimate_parasitics -placement
set tree [register_tree $regs_root]
set leaves [dict create]
set moves {}
dict for {net entry} $tree {
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_buf_} [$master getName]]} {
      incr buffers
    } elseif {[is_spare [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {!$buffers} {
    dict set leaves $net $entry
  } else {
    lappend moves {*}$registers
  }
}
foreach clock_pin $moves {
  lassign [$clock_pin getAvgXY] ok x y
  set net [closest_tree_net $leaves [list $x $y] $register_mean 1]
  set inst [$clock_pin getInst]
  puts "[$inst getName]: clock pin from branch net [[$clock_pin getNet] getName] to [$net getName]"
  # a spare flip-flop is dont_touch from hold_spare_flops on
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $net
  $inst setDoNotTouch $kept
  dict set leaves $net [lreplace [dict get $leaves $net] 1 1 [expr {[lindex [dict get $leaves $net] 1] + 1}]]
}
puts "spare flip-flops on branch nets: [llength $moves] moved to leaf nets"

# latency match
estimate_parasitics -placement
match_branch_latency {estimate_parasitics -placement}

# legal places for the tree's buffers and the delay line
global_connect
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match ${clock_cell_prefix}delay_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}

estimate_parasitics -placement
report_htree 4_2_cts
report_cells 4_2_cts

save_stage 4_2_cts
