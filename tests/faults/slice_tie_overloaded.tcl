# One tie net given a ninth load, taken from another tie of the same polarity

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

proc tie_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set full {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} {
    continue
  }
  set net [tie_net $inst]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$full eq "" && [llength $loads] == 8} {
    set full $net
  } elseif {$full ne "" && [llength $loads] > 1} {
    set moved [lindex $loads 0]
    $moved disconnect
    $moved connect $full
    break
  }
}

write_db $::env(FAULT_OUTPUT)
