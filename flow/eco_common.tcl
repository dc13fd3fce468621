# shared by the ECO stage (flow/eco.tcl) and the ECO route stage (flow/eco_route.tcl)

# the clock pin of a register: its input on a clock net
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}
