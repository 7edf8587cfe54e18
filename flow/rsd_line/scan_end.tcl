# Chain ends on a reset flop

# A flop has a reset unless its RESET_B is tied high
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Move the reset flop nearest the end of a chain to its end, so that scan_out is known after a reset
# in functional mode. Synchronizer stages stay where they are, since a first stage must feed only
# its second.
proc end_on_reset_flop {members} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index]
    if {[string match *sync* [$inst getName]] || ![has_reset $inst]} {
      continue
    }
    return [concat [lreplace $members $index $index] [list $inst]]
  }
  error "scan: no flop with a reset to end the chain on"
}
