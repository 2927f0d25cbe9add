# sgm_slice floorplan: outline from the cell area, SRAM rows, pin column

source $::env(FLOW_DIR)/sgm_slice/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_libraries $liberty_files
run_strict "netlist" {
  read_verilog $build_dir/1_synth.v
  link_design $design
}
set_dont_use $dont_use_cells
read_flow_constraints $sdc $free_ports $free_ports_clock

# ABC's buffers go: placement repairs the nets with real wire loads.
remove_buffers
report_cells 2_floorplan

# expected cell area
# Scan replacement swaps every flop for its scan twin, and the tree and repairs add 16.5% to the cells other than
# ties later on (Release 1.0: 239,125 um2 after scan to 278,536 um2 routed). Synthesis gives each constant input a
# tie cell of its own, and placement puts eight inputs behind an inverter and eight inverters behind a tie
# (flow/lib/ties.tcl), so the outline counts the fewest of those. It is sized for that area at the target
# utilization.
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_dfrbp(q?)_([12])$} [$master getName] -> q drive]} {
    set twin [[ord::get_db] findMaster sg13g2_sdfrbp${q}_$drive]
    set growth [expr {[microns [$twin getWidth]] - [microns [$master getWidth]]}]
    set scan_growth [expr {$scan_growth + $growth * [microns [$master getHeight]]}]
  }
}
set tie_area 0.0
set inverters 0
set ties 0
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set loads 0
  foreach inst [instances_of $master_name] {
    set master [$inst getMaster]
    set tie_area [expr {$tie_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set net [tie_output_net $inst]
    if {$net ne "NULL"} {
      incr loads [llength [net_loads $net]]
    }
  }
  set polarity_inverters [expr {($loads + $::tie_max_loads - 1) / $::tie_max_loads}]
  incr inverters $polarity_inverters
  incr ties [expr {($polarity_inverters + $::tie_max_loads - 1) / $::tie_max_loads}]
}
set shared_tie_area 0.0
foreach {master_name count} [list sg13g2_inv_1 $inverters sg13g2_tiehi $ties] {
  set master [[ord::get_db] findMaster $master_name]
  set shared_tie_area [expr {$shared_tie_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set repair_growth 1.165
set utilization 0.52
set synthesized_area [cell_area]
set expected_area [expr {($synthesized_area - $tie_area + $scan_growth) * $repair_growth + $shared_tie_area}]

# SRAM rows and pin column
# Two SRAMs lie along the south edge (MX, pins up) and two along the north edge (R0, pins down), with the lane band
# between them and the pin column along the east edge. The halo keeps the SRAMs' pin edge free for routing.
set srams [instances_of $sram_master]
if {[llength $srams] != 4} {
  utl::error FLW 10 "expected four $sram_master instances, found [llength $srams]"
}
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$sram_master_db getWidth]]
set sram_height [microns [$sram_master_db getHeight]]
set site_width 0.48
set row_height 3.78
set halo 15.12
set sram_gap 4.8
set column_width 201.6
set margin_x 3.84
set margin_y 3.78

set block_width [snap [expr {2 * $sram_width + $sram_gap + $halo}] $site_width]
set block_height [snap [expr {$sram_height + $halo}] $row_height]
set core_width [expr {$block_width + $column_width}]

# The lane band's height absorbs the cell area: placeable area = band + column beside the two SRAM rows.
set placeable_area [expr {$expected_area / $utilization}]
set band_height [snap [expr {($placeable_area - 2 * $column_width * $block_height) / $core_width}] $row_height]
set band_height [expr {max($band_height, 20 * $row_height)}]
set core_height [expr {2 * $block_height + $band_height}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks

# SRAM placement
# By name, the SRAMs of the first lane pairs go next to the pin column, where the census chain enters the lanes,
# and those of the last pairs to the west end.
set core_x $margin_x
set core_y $margin_y
set east_x [expr {$core_x + $sram_width + $sram_gap}]
set north_y [expr {$core_y + $core_height - $sram_height}]
set sites [list \
  [list $east_x $core_y MX] \
  [list $east_x $north_y R0] \
  [list $core_x $core_y MX] \
  [list $core_x $north_y R0]]
foreach sram $srams site $sites {
  lassign $site x y orientation
  place_macro -macro_name [$sram getName] -location [snap_location [list $x $y]] -orientation $orientation -exact
  $sram setPlacementStatus FIRM
}

# halos: no rows under the SRAMs, their gap and their halo
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10

# pins
# All pins lie on the north edge of the pin column, packed against the slice's inner corner at the top. The groups
# run from west to east: sums to the winner select, census centre and settings, the vertical minima, the clock,
# the left-path exchange, and the neighbour and census chain ports nearest the channel.
set groups [list \
  [port_bits cost_sum*] \
  [concat [port_bits cfg_*] [port_bits cen_*] [port_bits rst_n] [port_bits scan_*]] \
  [concat [port_bits min_out_up*] [port_bits min_in_up*]] \
  [list clk] \
  [concat [port_bits min_out_left*] [port_bits min_in_left*]] \
  [concat [port_bits nbr_lo_*] [port_bits nbr_hi_*]] \
  [concat [port_bits chain_in_census*] [port_bits chain_out_census*]]]
set pitch 0.48
set gap [expr {4 * $pitch}]
set row_length [expr {[llength [concat {*}$groups]] * $pitch + [llength $groups] * $gap}]
set x [expr {$core_x + $core_width - $row_length}]
if {$x < $core_x + $block_width} {
  utl::error FLW 12 "the pin row is longer than the pin column is wide"
}
foreach group $groups {
  set x [place_pin_row $group north $x $pitch {Metal2 Metal4}]
  set x [expr {$x + $gap}]
}
set placed 0
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [[ord::get_db_block] getBTerms]]} {
  utl::error FLW 11 "[expr {[llength [[ord::get_db_block] getBTerms]] - $placed}] port(s) left out of the pin groups"
}

# outline report
set file [open $report_dir/2_floorplan.outline.rpt w]
puts $file [format "%-28s %10.1f um2" "synthesized cell area" $synthesized_area]
puts $file [format "%-28s %10.1f um2" "tie cells, one a load" $tie_area]
puts $file [format "%-28s %10.1f um2" "ties and inverters, shared" $shared_tie_area]
puts $file [format "%-28s %10.1f um2" "scan replacement" $scan_growth]
puts $file [format "%-28s %10.1f um2" "expected cell area" $expected_area]
puts $file [format "%-28s %10.2f x %.2f um" "die" $die_width $die_height]
puts $file [format "%-28s %10.2f x %.2f um" "core" $core_width $core_height]
puts $file [format "%-28s %10.2f um" "lane band height" $band_height]
puts $file [format "%-28s %10.2f um" "pin column width" $column_width]
puts $file [format "%-28s %10.3f" "aspect (height / width)" [expr {$die_height / $die_width}]]
puts $file [format "%-28s %10.1f um2" "placeable area" [row_area]]
puts $file [format "%-28s %10.1f %%" "utilization now" [expr {100.0 * [cell_area] / [row_area]}]]
puts $file [format "%-28s %10.1f %%" "utilization expected" [expr {100.0 * $expected_area / [row_area]}]]
puts $file [format "%-28s %10.1f um" "pin row length" $row_length]
close $file
puts [exec cat $report_dir/2_floorplan.outline.rpt]

check_macros
save_stage 2_1_floorplan
