# sgm_top floorplan: four slices around a central cross, SRAMs and logic in the band

source $::env(FLOW_DIR)/sgm_top/setup.tcl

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
foreach {master list_file} $block_constants {
  hold_block_constants $master $list_file
}

# ABC's buffers go: placement repairs the nets with real wire loads.
remove_buffers
report_cells 2_floorplan

# cross
# The slices sit 2x2 around a vertical channel and a horizontal band. The band holds an SRAM row along its north
# edge (R0, pins down) and a logic strip along its south edge, with halos between them and the slices.
set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
  utl::error FLW 20 "expected four $slice_master instances, found [llength $slices]"
}
set slice_db [[ord::get_db] findMaster $slice_master]
set slice_width [microns [$slice_db getWidth]]
set slice_height [microns [$slice_db getHeight]]
set sram_db [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$sram_db getWidth]]
set sram_height [microns [$sram_db getHeight]]
set row_height 3.78
set halo 10.08
set channel_width 48.0
set strip_height [snap 90.0 $row_height]
set band_height [snap [expr {$sram_height + 2 * $halo + $strip_height}] $row_height]
set margin_x 3.84
set margin_y 3.78

set core_width [expr {2 * $slice_width + $channel_width}]
set core_height [expr {2 * $slice_height + $band_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks

# slices
# Mirrored placements put every slice's pin column at the inner corner, pins facing the band.
set core_x $margin_x
set core_y $margin_y
set east_x [expr {$core_x + $slice_width + $channel_width}]
set north_y [expr {$core_y + $slice_height + $band_height}]
set slice_sites [dict create \
  u_slice0 [list $core_x $core_y R0] \
  u_slice1 [list $east_x $core_y MY] \
  u_slice2 [list $east_x $north_y R180] \
  u_slice3 [list $core_x $north_y MX]]
foreach slice $slices {
  lassign [dict get $slice_sites [$slice getName]] x y orientation
  place_macro -macro_name [$slice getName] -location [list $x $y] -orientation $orientation -exact
  $slice setPlacementStatus FIRM
}

# band SRAMs
# The census SRAMs flank the centre, clear of the slices' pin rows above and below it, and the median SRAM lies east
# of them. The west end stays free for the AHB slave and the crossings beside the AHB pins.
set centre_x [expr {$core_x + $slice_width + $channel_width / 2}]
set slice_pin_reach 0.0
foreach term [$slice_db getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    set reach [expr {$slice_width - [microns [[$term getBBox] xMin]]}]
    set slice_pin_reach [expr {max($slice_pin_reach, $reach)}]
  }
}
set centre_half_width [expr {$channel_width / 2 + $slice_pin_reach + $halo}]
set sram_y [expr {$north_y - $halo - $sram_height}]
set census_west_x [expr {$centre_x - $centre_half_width - $halo - $sram_width}]
set census_east_x [expr {$centre_x + $centre_half_width + $halo}]
set median_x [expr {$census_east_x + $sram_width + 2 * $halo}]
set srams [instances_of $sram_master]
set census {}
set median {}
foreach sram $srams {
  if {[string match *median* [$sram getName]]} {
    lappend median $sram
  } else {
    lappend census $sram
  }
}
if {[llength $census] != 2 || [llength $median] != 1} {
  utl::error FLW 21 "expected two census SRAMs and one median SRAM, found [llength $census] and [llength $median]"
}
set sram_sites [list [list $census_west_x $sram_y] [list $census_east_x $sram_y] [list $median_x $sram_y]]
foreach sram [concat $census $median] site $sram_sites {
  place_macro -macro_name [$sram getName] -location [snap_location $site] -orientation R0 -exact
  $sram setPlacementStatus FIRM
}

# halos: no rows under the slices and SRAMs or within a halo of them
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10
cut_rows_around $slices $halo

# pins
# South edge, within the channel: pixels west of the clock, disparities east of it, the core reset beside the clock.
# West edge, within the band: the AHB bus and its clock and reset, then the scan and test pins.
set pitch 0.48
set south_pins [concat [port_bits pix_data*] [port_bits pix_valid] [port_bits pix_ready] [list rst_n clk] \
  [port_bits disp_ready] [port_bits disp_valid] [port_bits disp_data*]]
set south_length [expr {[llength $south_pins] * $pitch}]
if {$south_length > $channel_width} {
  utl::error FLW 24 "the south pins need [format %.1f $south_length] um, more than the channel's width"
}
place_pin_row $south_pins south [expr {$centre_x - $south_length / 2}] $pitch {Metal2 Metal4}
set west_pins [concat [list hclk hresetn] [port_bits ahb_*] [list scan_en test_mode] [port_bits scan_in*] \
  [port_bits scan_out*]]
set west_pitch 0.84
set west_length [expr {[llength $west_pins] * $west_pitch}]
if {$west_length > $band_height} {
  utl::error FLW 25 "the west pins need [format %.1f $west_length] um, more than the band's height"
}
set band_centre_y [expr {$core_y + $slice_height + $band_height / 2}]
place_pin_row $west_pins west [expr {$band_centre_y - $west_length / 2}] $west_pitch {Metal3 Metal5}
set placed 0
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [[ord::get_db_block] getBTerms]]} {
  utl::error FLW 22 "[expr {[llength [[ord::get_db_block] getBTerms]] - $placed}] port(s) left out of the pin rows"
}

# outline report
set file [open $report_dir/2_floorplan.outline.rpt w]
puts $file [format "%-28s %10.2f x %.2f um" "die" $die_width $die_height]
puts $file [format "%-28s %10.2f x %.2f um" "slice" $slice_width $slice_height]
puts $file [format "%-28s %10.2f um" "band height" $band_height]
puts $file [format "%-28s %10.2f um" "channel width" $channel_width]
puts $file [format "%-28s %10.3f" "aspect (width / height)" [expr {$die_width / $die_height}]]
puts $file [format "%-28s %10.1f um2" "placeable area" [row_area]]
puts $file [format "%-28s %10.1f %%" "utilization now" [expr {100.0 * [cell_area] / [row_area]}]]
puts $file [format "%-28s %10.1f um" "west end free for the AHB" [expr {$census_west_x - $halo - $core_x}]]
puts $file [format "%-28s %10.1f um" "east end beside the median" [expr {$core_x + $core_width - $median_x - $sram_width}]]
close $file
puts [exec cat $report_dir/2_floorplan.outline.rpt]

if {max($die_width / $die_height, $die_height / $die_width) > 1.3} {
  utl::error FLW 23 "the die's aspect exceeds 1.3"
}
check_macros
save_stage 2_1_floorplan
