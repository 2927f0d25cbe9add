# sgm_top final database: extracted timing at both corners, the tree's arrivals and the files for the GDS

source $::env(FLOW_DIR)/sgm_top/setup.tcl
source $::env(FLOW_DIR)/sgm_top/clocking.tcl
load_corners 5_5_ports

# Extraction drops the router's minimum-area patches, so the database and the DEF are written before it.
save_stage 6_final 1
set_propagated_clock [all_clocks]
extract_corners $build_dir/6_final
read_tree_constraints
hold_free_ports

report_htree 6_final
report_corner_timing 6_final
report_cells 6_final
report_tie_nets 6_final 1
# 6_final.spef holds the nominal extraction; 6_final_slow.spef and 6_final_fast.spef its corner copies.
write_verilog $build_dir/6_final.v

# The kit's layer file reads its LEFs and layer map beside the DEF unless it names them, so this level's copy
# names them.
set file [open $kit_dir/sg13g2.lyt]
set technology [read $file]
close $file
set lefs [join [lmap lef $lef_files {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] "\n   "]
set technology [string map [list "<lef-files></lef-files>" $lefs \
  "<map-file>sg13g2.map</map-file>" "<map-file>$kit_dir/sg13g2.map</map-file>"] $technology]
set file [open $build_dir/sgm_top.lyt w]
puts -nonewline $file $technology
close $file
