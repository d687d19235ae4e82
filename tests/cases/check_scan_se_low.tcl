# Scan check input: one flop in the middle of chain 3 with SE tied low

read_db $::env(CASE_SOURCE_ODB)
set block [ord::get_db_block]

# Follow chain 3 from its scan input through buffers to its 900th flop
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
      return $inst
    }
    if {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set index 0} {$index < 900} {incr index} {
  set flop [next_flop $net]
  set net [[$flop findITerm QN] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_se_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block case_se_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "SE of [$flop getName] tied low"
write_db $::env(CASE_ODB)
