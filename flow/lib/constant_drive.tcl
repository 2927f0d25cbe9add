# Drive of the inverters behind tie cells on SRAM and block inputs, after edits that move their loads

# Upsizes each inverter that a tie drives and that drives a block or SRAM input beyond constant_block_share of its
# max_capacitance (flow/lib/ties.tcl), and returns the resized inverters.
proc size_constant_inverters {} {
  set resized {}
  foreach pair [constant_nets] {
    lassign $pair driver net
    if {[is_tie_master [$driver getMaster]] || $net eq "NULL"} {
      continue
    }
    set on_block 0
    set pins 0.0
    set entries {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      lappend entries [list $iterm [microns $x] [microns $y]]
      if {[$iterm isInputSignal]} {
        set pins [expr {$pins + [pin_capacitance $iterm]}]
        set on_block [expr {$on_block || [[[$iterm getInst] getMaster] isBlock]}]
      }
    }
    if {!$on_block} {
      continue
    }
    set load [expr {$pins + 2 * [half_perimeter [cluster_box $entries]] * $::tie_wire_capacitance}]
    set current [[$driver getMaster] getName]
    set wanted ""
    foreach {master limit} $::constant_inverters {
      if {$load <= $::constant_block_share * $limit} {
        set wanted $master
        break
      }
    }
    if {$wanted eq ""} {
      utl::error FLW 65 "no inverter drives [format %.3f $load] pF on [$net getName]"
    }
    if {[lsearch -exact $::constant_inverters $wanted] > [lsearch -exact $::constant_inverters $current]} {
      $driver swapMaster [[ord::get_db] findMaster $wanted]
      lappend resized $driver
      puts "constant inverter [$driver getName]: $current to $wanted ([format %.0f [expr {1000 * $load}]] fF)"
    }
  }
  puts "constant inverters resized: [llength $resized]"
  return $resized
}
