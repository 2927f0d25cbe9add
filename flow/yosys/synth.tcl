# Synthesis of one level, run as: yosys -c flow/yosys/synth.tcl (settings from the environment)
yosys -import

set design $::env(DESIGN)
set output $::env(OUTPUT_DIR)
set reports $::env(REPORT_DIR)
set cell_lib $::env(SLOW_LIB)
source $::env(FLOW_DIR)/lib/dont_use.tcl
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}

# libraries as black boxes
read_liberty -lib $cell_lib
foreach lib $::env(MACRO_LIBS) { read_liberty -lib $lib }

# RTL, package first; a hardened partition stays an instance, read for its ports only
set hard_modules {}
foreach module $::env(HARD_MODULES) {
  lappend hard_modules --blackboxed-module $module
}
read_slang {*}$::env(RTL_FILES) --top $design {*}$hard_modules
hierarchy -check -top $design

# generic synthesis
synth -flatten -top $design -run :fine
synth -top $design -run fine:
chformal -remove
delete t:\$print
yosys rename -wire -suffix _reg
opt -purge

# registers
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# The area script maps for delay and gave faster logic on this kit than the speed script. Its buffers are removed
# again at the floorplan, since the placer repairs the nets with real wire loads.
set constraints [open $output/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.006"
close $constraints
abc -script $::env(FLOW_DIR)/yosys/abc.script -liberty $cell_lib {*}$dont_use \
  -constr $output/abc.constr -D $::env(ABC_PERIOD_PS)

# netlist clean-up; ports keep their buses, so that the synthesized netlist binds to the RTL's bench
splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports and netlist
tee -o $reports/synth_check.rpt check -assert -mapped
tee -o $reports/synth_stat.rpt stat -liberty $cell_lib {*}[concat {*}[lmap lib $::env(MACRO_LIBS) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $output/1_synth.v

# The reader copies a hardened partition's local parameters onto its instances. The block takes none, so we
# strip them from the netlist.
if {[llength $::env(HARD_MODULES)]} {
  set file [open $output/1_synth.v]
  set netlist [read $file]
  close $file
  foreach module $::env(HARD_MODULES) {
    set pattern [string map [list MODULE $module] {(\n\s*MODULE) #\((\s*\.\w+\([^()]*\),?)*\s*\)}]
    regsub -all $pattern $netlist {\1} netlist
  }
  set file [open $output/1_synth.v w]
  puts -nonewline $file $netlist
  close $file
}
