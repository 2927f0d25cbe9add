# sgm_top with its four slices linked flat, at one corner and in one mode, for sta sessions of the project's own

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_dir $::env(FLAT_TOP_DIR)
set slice_dir $::env(FLAT_SLICE_DIR)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

set slice_master sgm_slice
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}

# corners
# Each corner's parasitics carry its own RC (maximum at slow, minimum at fast). The SRAM's fast view is
# characterised at -55 C.
set corner_views [dict create \
  slow {slow_1p08V_125C slow_1p08V_125C} \
  fast {fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $corner_views $corner]} {
  error "corner $corner is neither slow nor fast"
}
lassign [dict get $corner_views $corner] corner_name sram_corner
set kit_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner_name.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$sram_corner.lib

set inputs [dict create \
  top_netlist $top_dir/layout/final.v \
  slice_netlist $slice_dir/layout/final.v \
  top_spef $top_dir/parasitics/$corner_name.spef \
  slice_spef $slice_dir/parasitics/$corner_name.spef \
  sdc constraints/sgm_top_$mode.sdc \
  kit_lib $kit_lib \
  sram_lib $sram_lib]
dict for {key file} $inputs {
  if {![file readable $file]} {
    error "missing input $key: $file"
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# netlists
# Where the slice's netlist declares every port bit as a scalar of its own (\cen_census[0]), while the top's
# netlist connects the slices by whole buses (.cen_census({...})), the linker would drop them with a warning. We then
# write a copy of the top's netlist that connects bit by bit, most significant bit first as in the concatenation.
# A slice netlist with bus ports needs no such copy, and the copy equals the top's netlist.
set widths [dict create]
set pattern {(?:input|output|inout)\s+\\([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\]\s*;}
foreach {match name index} [regexp -all -inline $pattern [read_text [dict get $inputs slice_netlist]]] {
  dict set widths $name [expr {[dict exists $widths $name] ? max([dict get $widths $name], $index + 1) : $index + 1}]
}

set text [read_text [dict get $inputs top_netlist]]
set joined ""
set position 0
set buses 0
foreach range [regexp -all -indices -inline "\\m$slice_master\\s+\\S+\\s*\\(" $text] {
  set body [lindex $range 1]
  set end [string first ");" $text $body]
  append joined [string range $text $position $body]
  set connections [string range $text [expr {$body + 1}] $end]
  foreach {match port elements} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\(\{([^\}]*)\}\)} $connections] {
    if {![dict exists $widths $port]} {
      continue
    }
    set nets [lmap element [split $elements ,] {string trim $element}]
    set width [dict get $widths $port]
    if {[llength $nets] != $width} {
      error "$port has $width bits in the slice and [llength $nets] in the top's connection"
    }
    set bits {}
    set bit $width
    foreach net $nets {
      incr bit -1
      lappend bits ".\\$port\[$bit\] ($net )"
    }
    set connections [string map [list $match [join $bits ",\n    "]] $connections]
    incr buses
  }
  append joined $connections
  set position [expr {$end + 1}]
}
append joined [string range $text $position end]
set channel [open $out_dir/sgm_top_bits.v w]
puts -nonewline $channel $joined
close $channel

read_liberty $kit_lib
read_liberty $sram_lib
sta::redirect_string_begin
read_verilog [dict get $inputs slice_netlist]
read_verilog $out_dir/sgm_top_bits.v
set linked [link_design sgm_top]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
set link_warnings [regexp -all -line -inline {^Warning.*$} $link_log]
if {!$linked || [llength $link_warnings]} {
  error "the flat design does not link cleanly: [llength $link_warnings] warnings, first [lindex $link_warnings 0]"
}

# Every input of every slice placement must reach the top's net, or its paths would silently vanish.
set open_inputs {}
foreach slice $slice_instances {
  set cell [get_cells $slice]
  if {[get_property $cell ref_name] ne $slice_master} {
    error "$slice is not a linked $slice_master"
  }
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin direction] eq "input" && [$pin net] eq "NULL"} {
      lappend open_inputs [get_full_name $pin]
    }
  }
}
if {[llength $open_inputs]} {
  error "[llength $open_inputs] slice input pins are left open in the flat design, first [lindex $open_inputs 0]"
}

# parasitics
# The top's parasitics name a slice pin as a bus bit (u_slice0:cfg_p1[0]). Where the slice's netlist declares its
# port bits as scalars with brackets in their names, a copy of the top's file escapes the brackets of every slice
# pin, whether the instance is named or given by its name-map index; where it declares buses, the names match as
# they are.
set text [read_text [dict get $inputs top_spef]]
set escaped 0
if {[dict size $widths]} {
  set delimiter :
  regexp -line {^\*DELIMITER\s+(\S)} $text -> delimiter
  set references $slice_instances
  foreach {line index name} [regexp -all -line -inline {^\*([0-9]+)\s+(\S+)\s*$} $text] {
    if {$name in $slice_instances} {
      lappend references "\\*$index"
    }
  }
  set pattern [string map [list NAMES [join $references |] : $delimiter] {(^|\s)(NAMES):([A-Za-z_]\w*)\[(\d+)\]}]
  set escaped [regsub -all -line $pattern $text [string map [list : $delimiter] {\1\2:\3\\[\4\\]}] text]
}
set top_spef $out_dir/sgm_top_$corner_name.spef
set channel [open $top_spef w]
puts -nonewline $channel $text
close $channel
unset text

# Each file is read with the divider that it declares, as the sign-off run does. The top's file goes first: the
# reader starts a net of the top afresh, dropping what an instance's file added to it, whereas an instance's file
# adds its side of a port net to the net above.
proc read_parasitics {file args} {
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} [read_text $file] -> divider
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

read_parasitics $top_spef
foreach slice $slice_instances {
  read_parasitics [dict get $inputs slice_spef] -path $slice
}
puts "flat design: $buses bus connections split, $escaped slice pin references escaped in the top's parasitics"

# constraints
# The mode's SDC takes its port budgets from the registers' mean arrival once the tree is marked as built, and the
# clocks are then propagated with the sign-off run's analysis settings.
set ::clock_tree_built 1
source [dict get $inputs sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
