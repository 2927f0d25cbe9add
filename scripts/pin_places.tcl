# Places of a level's pins on a database, one CSV row a pin: name, layer, centre x and y in um

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set file [open $::env(PIN_CSV) w]
puts $file "pin,layer,x_um,y_um"
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      puts $file [format "%s,%s,%.3f,%.3f" [$term getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}
close $file
